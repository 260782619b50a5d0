// =============================================================================
// taa_latency_tb.sv : reprojection command to blend input latency
// =============================================================================

`timescale 1ns/1ps

module taa_latency_tb;

  taa_top_tb u_system ();

  // ---------------------------------------------------------------------------
  // Slices 0 and 3
  // ---------------------------------------------------------------------------

  // Start is reprojection's command output register (u_sender.cmd_valid,
  // edge 0). End is the edge that loads the clamped history register at the
  // blend input (u_resolve.history_11), marked by resolve valid bit 7. Slice
  // 3 lies farthest from reprojection in the top floorplan.

  taa_latency_track #(.SLICE(0)) u_slice0 (
    .clk        (u_system.clk),
    .sent       (u_system.dut.u_reproj.g_band[0].u_band.u_sender.cmd_valid),
    .footprints (u_system.dut.u_reproj.g_band[0].u_band.u_sender.cmd_data[9:8]),
    .issued     (u_system.dut.u_slice0.u_cmd_queue.issue_go),
    .blended    (u_system.dut.u_slice0.u_resolve.valid[7])
  );

  taa_latency_track #(.SLICE(3)) u_slice3 (
    .clk        (u_system.clk),
    .sent       (u_system.dut.u_reproj.g_band[3].u_band.u_sender.cmd_valid),
    .footprints (u_system.dut.u_reproj.g_band[3].u_band.u_sender.cmd_data[9:8]),
    .issued     (u_system.dut.u_slice3.u_cmd_queue.issue_go),
    .blended    (u_system.dut.u_slice3.u_resolve.valid[7])
  );

endmodule

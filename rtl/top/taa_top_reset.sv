// ===========================================================================
// taa_top_reset.sv : reset synchronizers and partition reset flops
// ===========================================================================

module taa_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       rst,
  output logic       config_rst,
  output logic [3:0] slice_rst,
  output logic [3:0] lane_rst,
  output logic       reproj_rst,
  output logic       apb_rst,
  output logic       core_rst_pclk
);

  logic core_reset;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  taa_reset_sync u_core_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  taa_reset_sync u_apb_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_rst)
  );

  // Core reset as seen by the register file
  taa_reset_sync u_core_pclk_sync (
    .clk     (pclk),
    .reset_n (rst_n),
    .reset   (core_rst_pclk)
  );

  // ---------------------------------------------------------------------------
  // Synchronous resets
  // ---------------------------------------------------------------------------

  // One flop for each partition, one for each lane and its links, one for
  // the configuration sets and one for the rest of the top, so that each
  // reset net starts at its own register and can be placed next to its
  // loads. Synthesis merges equal registers, which had left one flop for
  // all of them, 600 um from lane 3 (-228 ps at top-grt-8), so they are
  // kept apart.
  (* keep *)
  always_ff @(posedge clk) begin
    rst        <= core_reset;
    config_rst <= core_reset;
    reproj_rst <= core_reset;
  end

  for (genvar index = 0; index < 4; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst[index] <= core_reset;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst[index] <= core_reset;
    end
  end

endmodule

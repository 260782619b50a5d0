// ===========================================================================
// taa_top_reset.sv : reset synchronizers and control region reset
// ===========================================================================

module taa_top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_reset,
  output logic rst,
  output logic apb_rst,
  output logic core_rst_pclk
);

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
  // Control region
  // ---------------------------------------------------------------------------

  // Every other region takes the core reset through its route's source
  // register, a stage and a reset register of its own, so the control
  // region's reset passes three registers as well and all regions leave
  // reset on the same edge.
  logic [1:0] delay;

  always_ff @(posedge clk) begin
    delay <= {delay[0], core_reset};
    rst   <= delay[1];
  end

endmodule

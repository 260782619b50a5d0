// ===========================================================================
// taa_reset_sync.sv : reset synchronizer, asynchronous assert
// ===========================================================================

module taa_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage;

  // The only asynchronous reset in the design. Release is synchronous after
  // two edges, and these flops stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      stage <= 1'b0;
      reset <= stage;
    end
  end

endmodule

// ===========================================================================
// taa_sync.sv : two-flop synchronizer
// ===========================================================================

module taa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Each bit is synchronized on its own. A multi-bit d must be a Gray code
  // or held stable while a separately synchronized request is in flight.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule

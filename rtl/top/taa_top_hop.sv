// ===========================================================================
// taa_top_hop.sv : register stage of a top crossing
// ===========================================================================

module taa_top_hop #(
  parameter int FORWARD  = 1,
  parameter int BACKWARD = 0,
  localparam int BACK_PORT = (BACKWARD > 0) ? BACKWARD : 1
) (
  input  logic                 clk,
  input  logic [FORWARD-1:0]   forward_in,
  output logic [FORWARD-1:0]   forward_out,
  // A source register has no backward bits and leaves this port unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BACK_PORT-1:0] backward_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BACK_PORT-1:0] backward_out
);

  // Stages carry no reset. A core reset holds both ends of every route in
  // reset for longer than the stages take to empty. Equal stages of
  // different routes are kept apart so that each stays in its own box.
  (* keep *)
  always_ff @(posedge clk) begin
    forward_out <= forward_in;
  end

  if (BACKWARD > 0) begin : g_backward
    (* keep *)
    always_ff @(posedge clk) begin
      backward_out <= backward_in;
    end
  end else begin : g_none
    assign backward_out = '0;
  end

endmodule

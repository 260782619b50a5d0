// ===========================================================================
// taa_top_link.sv : credited link register stage
// ===========================================================================

module taa_top_link #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_credit
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

endmodule

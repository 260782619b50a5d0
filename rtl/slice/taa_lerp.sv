// ===========================================================================
// taa_lerp.sv : weighted sum (8 - f) p0 + f p1 + offset
// ===========================================================================

module taa_lerp #(
  parameter int          WIDTH  = 16,
  parameter logic [31:0] OFFSET = '0
) (
  input  logic [WIDTH-1:0] p0,
  input  logic [WIDTH-1:0] p1,
  input  logic [2:0]       fraction,
  output logic [WIDTH+2:0] weighted
);

  // (8 - f) p0 + f p1 = p0 + s0 + 2 s1 + 4 s2, where s_k is p1 when bit k of
  // f is set and p0 otherwise. Four multiplexed terms replace two products.
  localparam int SUM = WIDTH + 3;

  logic [WIDTH-1:0] select [3];

  for (genvar k = 0; k < 3; k++) begin : g_select
    assign select[k] = fraction[k] ? p1 : p0;
  end

  taa_sum4 #(.WIDTH(SUM), .OFFSET(OFFSET)) u_sum (
    .a   (SUM'(p0)),
    .b   (SUM'(select[0])),
    .c   (SUM'({select[1], 1'b0})),
    .d   (SUM'({select[2], 2'b0})),
    .sum (weighted)
  );

endmodule

// ===========================================================================
// taa_clamp.sv : YCoCg history clamp to neighbourhood bounds
// ===========================================================================

module taa_clamp (
  input  logic        [17:0] y,
  input  logic signed [18:0] co,
  input  logic signed [18:0] cg,
  input  logic        [17:0] y_min,
  input  logic        [17:0] y_max,
  input  logic signed [18:0] co_min,
  input  logic signed [18:0] co_max,
  input  logic signed [18:0] cg_min,
  input  logic signed [18:0] cg_max,
  output logic        [17:0] y_clamped,
  output logic signed [18:0] co_clamped,
  output logic signed [18:0] cg_clamped
);

  always_comb begin
    if (y < y_min)
      y_clamped = y_min;
    else if (y > y_max)
      y_clamped = y_max;
    else
      y_clamped = y;

    if (co < co_min)
      co_clamped = co_min;
    else if (co > co_max)
      co_clamped = co_max;
    else
      co_clamped = co;

    if (cg < cg_min)
      cg_clamped = cg_min;
    else if (cg > cg_max)
      cg_clamped = cg_max;
    else
      cg_clamped = cg;
  end

endmodule

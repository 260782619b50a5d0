// ===========================================================================
// taa_ycocg.sv : RGB to scaled YCoCg
// ===========================================================================

module taa_ycocg (
  input  logic [15:0] red,
  input  logic [15:0] green,
  input  logic [15:0] blue,
  output logic [17:0] y,
  output logic [18:0] co,
  output logic [18:0] cg
);

  // ---------------------------------------------------------------------------
  // Y = R + 2G + B
  // ---------------------------------------------------------------------------

  logic [17:0] y_sum;
  logic [17:0] y_carry;

  taa_carry_save #(.WIDTH(18)) u_y (
    .a     (18'(red)),
    .b     (18'({green, 1'b0})),
    .c     (18'(blue)),
    .sum   (y_sum),
    .carry (y_carry)
  );

  assign y = y_sum + y_carry;

  // ---------------------------------------------------------------------------
  // Co = 2(R - B)
  // ---------------------------------------------------------------------------

  logic [16:0] difference;

  assign difference = 17'(red) - 17'(blue);
  assign co         = {difference[16], difference, 1'b0};

  // ---------------------------------------------------------------------------
  // Cg = 2G - R - B
  // ---------------------------------------------------------------------------

  // -R - B is ~R + ~B + 2. One of the 2 goes into the free carry bit, the
  // other into the low bit of the widened adder.
  logic [18:0] cg_sum;
  logic [18:0] cg_carry;
  logic [19:0] cg_total;
  logic [18:0] cg_carry_in;

  taa_carry_save #(.WIDTH(19)) u_cg (
    .a     (19'({green, 1'b0})),
    .b     (~19'(red)),
    .c     (~19'(blue)),
    .sum   (cg_sum),
    .carry (cg_carry)
  );

  assign cg_carry_in = cg_carry | 19'd1;
  assign cg_total    = {cg_sum, 1'b1} + {cg_carry_in, 1'b1};
  assign cg          = 19'(cg_total >> 1);

endmodule

// ===========================================================================
// taa_ycocg_inverse.sv : scaled YCoCg to clamped RGB
// ===========================================================================

module taa_ycocg_inverse (
  input  logic [17:0] y,
  input  logic [18:0] co,
  input  logic [18:0] cg,
  output logic [15:0] red,
  output logic [15:0] green,
  output logic [15:0] blue
);

  // Sums are 21-bit two's complement. Dropping their two low bits is the
  // arithmetic shift, and the result saturates to 0..65535.
  function automatic logic [15:0] saturate(input logic [18:0] quarter);
    if (quarter[18])
      return 16'd0;
    else if (quarter[17:16] != 2'd0)
      return 16'hFFFF;
    else
      return quarter[15:0];
  endfunction

  logic [20:0] y_wide;
  logic [20:0] co_wide;
  logic [20:0] cg_wide;

  assign y_wide  = 21'(y);
  assign co_wide = {{2{co[18]}}, co};
  assign cg_wide = {{2{cg[18]}}, cg};

  // ---------------------------------------------------------------------------
  // R = Y + Co - Cg
  // ---------------------------------------------------------------------------

  logic [20:0] red_sum;
  logic [20:0] red_carry;
  logic [20:0] red_total;

  taa_carry_save #(.WIDTH(21)) u_red (
    .a     (y_wide),
    .b     (co_wide),
    .c     (~cg_wide),
    .sum   (red_sum),
    .carry (red_carry)
  );

  assign red_total = red_sum + (red_carry | 21'd1);

  // ---------------------------------------------------------------------------
  // G = Y + Cg
  // ---------------------------------------------------------------------------

  logic [20:0] green_total;

  assign green_total = y_wide + cg_wide;

  // ---------------------------------------------------------------------------
  // B = Y - Co - Cg
  // ---------------------------------------------------------------------------

  // -Co - Cg is ~Co + ~Cg + 2, one in the free carry bit and one in the low
  // bit of the widened adder.
  logic [20:0] blue_sum;
  logic [20:0] blue_carry;
  logic [21:0] blue_total;

  taa_carry_save #(.WIDTH(21)) u_blue (
    .a     (y_wide),
    .b     (~co_wide),
    .c     (~cg_wide),
    .sum   (blue_sum),
    .carry (blue_carry)
  );

  assign blue_total = {blue_sum, 1'b1} + {blue_carry | 21'd1, 1'b1};

  assign red   = saturate(19'(red_total >> 2));
  assign green = saturate(19'(green_total >> 2));
  assign blue  = saturate(19'(blue_total >> 3));

endmodule

// ===========================================================================
// taa_sum4.sv : sum of four terms and a constant
// ===========================================================================

module taa_sum4 #(
  parameter int          WIDTH  = 16,
  parameter logic [31:0] OFFSET = '0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);

  // Two carry-save rows and one carry-propagate adder. A constant needs a
  // third row, which costs only a half-adder level. Sums are modulo 2^WIDTH.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  taa_carry_save #(.WIDTH(WIDTH)) u_first (
    .a     (a),
    .b     (b),
    .c     (c),
    .sum   (first_sum),
    .carry (first_carry)
  );

  taa_carry_save #(.WIDTH(WIDTH)) u_second (
    .a     (first_sum),
    .b     (first_carry),
    .c     (d),
    .sum   (second_sum),
    .carry (second_carry)
  );

  if (OFFSET == 0) begin : g_plain
    assign sum = second_sum + second_carry;
  end else begin : g_offset
    logic [WIDTH-1:0] third_sum;
    logic [WIDTH-1:0] third_carry;

    taa_carry_save #(.WIDTH(WIDTH)) u_third (
      .a     (second_sum),
      .b     (second_carry),
      .c     (OFFSET[WIDTH-1:0]),
      .sum   (third_sum),
      .carry (third_carry)
    );

    assign sum = third_sum + third_carry;
  end

endmodule

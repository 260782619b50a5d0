// ===========================================================================
// taa_colour_unpack.sv : R11G11B10 colour to U8.8 channels
// ===========================================================================

module taa_colour_unpack (
  input  logic [31:0] colour,
  output logic [15:0] red,
  output logic [15:0] green,
  output logic [15:0] blue
);

  // Exponents from 23 up overflow U8.8 for every mantissa, 31 included, so
  // they saturate without a shift. Below 23 the shifted value fits.
  function automatic logic [15:0] unpack_rg(input logic [10:0] field);
    if (field[10:6] == 5'd0)
      return 16'd0;
    else if (field[10:6] >= 5'd23)
      return 16'hFFFF;
    else
      return 16'((29'({1'b1, field[5:0]}) << field[10:6]) >> 13);
  endfunction

  function automatic logic [15:0] unpack_b(input logic [9:0] field);
    if (field[9:5] == 5'd0)
      return 16'd0;
    else if (field[9:5] >= 5'd23)
      return 16'hFFFF;
    else
      return 16'((28'({1'b1, field[4:0]}) << field[9:5]) >> 12);
  endfunction

  assign red   = unpack_rg(colour[10:0]);
  assign green = unpack_rg(colour[21:11]);
  assign blue  = unpack_b(colour[31:22]);

endmodule

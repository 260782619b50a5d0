// ===========================================================================
// taa_colour_pack.sv : U8.8 channels to R11G11B10 colour
// ===========================================================================

module taa_colour_pack (
  input  logic [15:0] red,
  input  logic [15:0] green,
  input  logic [15:0] blue,
  output logic [31:0] colour
);

  function automatic logic [3:0] leading_one(input logic [15:0] value);
    logic [3:0] lead;
    lead = 4'd0;
    for (int position = 0; position < 16; position++)
      if (value[position])
        lead = 4'(position);
    return lead;
  endfunction

  // Shifting the leading one to bit 15 brings the mantissa to the bits below
  // it, with zeros filled in for small values.
  function automatic logic [10:0] pack_rg(input logic [15:0] value);
    logic [3:0] lead;
    lead = leading_one(value);
    if (value == 16'd0)
      return 11'd0;
    else
      return {5'(lead) + 5'd7, 6'((value << (4'd15 - lead)) >> 9)};
  endfunction

  function automatic logic [9:0] pack_b(input logic [15:0] value);
    logic [3:0] lead;
    lead = leading_one(value);
    if (value == 16'd0)
      return 10'd0;
    else
      return {5'(lead) + 5'd7, 5'((value << (4'd15 - lead)) >> 10)};
  endfunction

  assign colour = {pack_b(blue), pack_rg(green), pack_rg(red)};

endmodule

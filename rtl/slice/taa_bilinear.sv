// ===========================================================================
// taa_bilinear.sv : two-stage bilinear weighted sum of one footprint
// ===========================================================================

module taa_bilinear (
  input  logic        clk,
  input  logic [2:0]  fx,
  input  logic [2:0]  fy,
  input  logic [47:0] tap00,
  input  logic [47:0] tap10,
  input  logic [47:0] tap01,
  input  logic [47:0] tap11,
  output logic [47:0] filtered
);

  // The weights (8-fx)(8-fy) and so on are applied as a horizontal then a
  // vertical step, which gives the same integer sum before the rounding.

  // ---------------------------------------------------------------------------
  // Horizontal step
  // ---------------------------------------------------------------------------

  logic [18:0] top_sum [3];
  logic [18:0] bottom_sum [3];
  logic [18:0] top [3];
  logic [18:0] bottom [3];
  logic [2:0]  fy_q;

  for (genvar channel = 0; channel < 3; channel++) begin : g_horizontal
    taa_lerp #(.WIDTH(16)) u_top (
      .p0       (tap00[16*channel +: 16]),
      .p1       (tap10[16*channel +: 16]),
      .fraction (fx),
      .weighted (top_sum[channel])
    );

    taa_lerp #(.WIDTH(16)) u_bottom (
      .p0       (tap01[16*channel +: 16]),
      .p1       (tap11[16*channel +: 16]),
      .fraction (fx),
      .weighted (bottom_sum[channel])
    );
  end

  always_ff @(posedge clk) begin
    top    <= top_sum;
    bottom <= bottom_sum;
    fy_q   <= fy;
  end

  // ---------------------------------------------------------------------------
  // Vertical step and rounding
  // ---------------------------------------------------------------------------

  logic [21:0] vertical_sum [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_vertical
    taa_lerp #(.WIDTH(19), .OFFSET(32)) u_vertical (
      .p0       (top[channel]),
      .p1       (bottom[channel]),
      .fraction (fy_q),
      .weighted (vertical_sum[channel])
    );
  end

  always_ff @(posedge clk)
    for (int channel = 0; channel < 3; channel++)
      filtered[16*channel +: 16] <= vertical_sum[channel][21:6];

endmodule

// ===========================================================================
// taa_reproj_disparity.sv : stereo disparity and cross-eye depth check
// ===========================================================================

module taa_reproj_disparity (
  input  logic              clk,
  input  logic              test_scan_en,

  // Stage loads: A at issue, then B and C
  input  logic [2:0]        load,

  // Configuration
  input  logic [17:1][16:0] threshold,
  input  logic [15:0]       depth_tol,

  // Issue
  input  logic [15:0]       issue_depth,

  // Stage B
  input  logic              eye_b,
  input  logic [6:0]        x_b,
  input  logic              left_edge_b,
  input  logic              right_edge_b,
  output logic [4:0]        disparity_b,
  output logic              disparity_ok_b,
  output logic [2:0]        partner_word,
  output logic [1:0]        partner_column,
  input  logic [15:0]       partner_depth,

  // Stage C result
  output logic              cross_check
);

  logic [2:0]         stage_clk;

  logic [15:0]        depth_a;
  logic [17:1]        reached;
  logic [4:0]         disparity;
  logic [4:0]         partner_offset;
  logic               partner_ok;
  logic signed [16:0] lower_b;
  logic [16:0]        upper_b;
  logic [15:0]        partner_c;
  logic               partner_ok_c;
  logic signed [16:0] lower_c;
  logic [16:0]        upper_c;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (test_scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    depth_a <= issue_depth;
  end

  // ---------------------------------------------------------------------------
  // Stage B: disparity
  // ---------------------------------------------------------------------------

  // The thresholds rise with k, so the count of those reached is d. A depth
  // that reaches T(17) has a disparity above 16.
  always_comb begin
    disparity = 5'd0;
    for (int k = 1; k <= 17; k++) begin
      reached[k] = {1'b0, depth_a} >= threshold[k];
    end
    for (int k = 1; k <= 16; k++) begin
      disparity = disparity + {4'd0, reached[k]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    disparity_b    <= disparity;
    disparity_ok_b <= !reached[17];
    lower_b        <= $signed({1'b0, depth_a}) - $signed({1'b0, depth_tol});
    upper_b        <= {1'b0, depth_a} + {1'b0, depth_tol};
  end

  // ---------------------------------------------------------------------------
  // Stage C: partner select
  // ---------------------------------------------------------------------------

  // The other eye's window starts 16 columns left of x for a left-eye command
  // and at x for a right-eye one, in both cases at word x / 4.
  assign partner_offset = eye_b ? {3'd0, x_b[1:0]} + disparity_b
                                : {3'd0, x_b[1:0]} + 5'd16 - disparity_b;
  assign partner_word   = partner_offset[4:2];
  assign partner_column = partner_offset[1:0];

  // Partners are always in the frame except at its two outer bands.
  assign partner_ok = disparity_ok_b &&
                      !(left_edge_b && !eye_b && ({2'd0, disparity_b} > x_b)) &&
                      !(right_edge_b && eye_b && (x_b + {2'd0, disparity_b} > 7'd95));

  always_ff @(posedge stage_clk[2]) begin
    partner_c    <= partner_depth;
    partner_ok_c <= partner_ok;
    lower_c      <= lower_b;
    upper_c      <= upper_b;
  end

  // ---------------------------------------------------------------------------
  // Depth check
  // ---------------------------------------------------------------------------

  assign cross_check = partner_ok_c &&
                       ($signed({1'b0, partner_c}) >= lower_c) &&
                       ({1'b0, partner_c} <= upper_c);

endmodule

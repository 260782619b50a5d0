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

  // Issue: own depth, and the head entry of the other eye's window
  input  logic [15:0]       issue_depth,
  input  logic [3:0]        issue_partner_base,

  // Stage B
  input  logic              eye_b,
  input  logic [6:0]        x_b,
  input  logic              left_edge_b,
  input  logic              right_edge_b,
  output logic [4:0]        disparity_b,
  output logic              disparity_ok_b,
  output logic [39:0]       partner_select,
  input  logic [15:0]       partner_depth,

  // Stage C result
  output logic              cross_check
);

  localparam int ENTRIES = 10;

  logic [2:0]              stage_clk;

  logic [15:0]             depth_a;
  logic [3:0]              base_a;
  logic [17:1]             reached;
  logic [16:0]             disparity_one_hot;
  logic [4:0]              disparity;
  logic [16:0]             one_hot_b;
  logic [4:0][3:0]         partner_entry_b;
  logic [19:0]             offset_one_hot;
  logic                    partner_ok;
  logic signed [16:0]      lower_b;
  logic [16:0]             upper_b;
  logic [15:0]             partner_c;
  logic                    partner_ok_c;
  logic signed [16:0]      lower_c;
  logic [16:0]             upper_c;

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
    base_a  <= issue_partner_base;
  end

  // ---------------------------------------------------------------------------
  // Stage B: disparity
  // ---------------------------------------------------------------------------

  // The thresholds rise with k, so the reached ones form a thermometer code
  // of d. A depth that reaches T(17) has a disparity above 16.
  always_comb begin
    for (int k = 1; k <= 17; k++) begin
      reached[k] = {1'b0, depth_a} >= threshold[k];
    end
    disparity_one_hot[0] = !reached[1];
    for (int k = 1; k <= 16; k++) begin
      disparity_one_hot[k] = reached[k] && !reached[k+1];
    end
    disparity = 5'd0;
    for (int k = 1; k <= 16; k++) begin
      disparity = disparity | (5'(k) & {5{disparity_one_hot[k]}});
    end
  end

  // Window entries of the five words that partners can lie in
  always_ff @(posedge stage_clk[1]) begin
    disparity_b    <= disparity;
    disparity_ok_b <= !reached[17];
    one_hot_b      <= disparity_one_hot;
    for (int word = 0; word < 5; word++) begin
      partner_entry_b[word] <= ({1'b0, base_a} + 5'(word) >= 5'(ENTRIES))
                               ? 4'({1'b0, base_a} + 5'(word) - 5'(ENTRIES))
                               : 4'({1'b0, base_a} + 5'(word));
    end
    lower_b        <= $signed({1'b0, depth_a}) - $signed({1'b0, depth_tol});
    upper_b        <= {1'b0, depth_a} + {1'b0, depth_tol};
  end

  // ---------------------------------------------------------------------------
  // Stage C: partner select
  // ---------------------------------------------------------------------------

  // The other eye's window starts at word x / 4, 16 columns left of x for a
  // left-eye command and at x for a right-eye one, so the partner lies at
  // offset (x mod 4) + 16 - d or (x mod 4) + d of its 20 columns.
  always_comb begin
    offset_one_hot = 20'd0;
    for (int offset = 0; offset < 20; offset++) begin
      for (int shift = 0; shift < 4; shift++) begin
        if (x_b[1:0] == 2'(shift)) begin
          if (eye_b && (offset - shift >= 0) && (offset - shift <= 16)) begin
            offset_one_hot[offset] = one_hot_b[offset - shift];
          end
          if (!eye_b && (shift + 16 - offset >= 0) && (shift + 16 - offset <= 16)) begin
            offset_one_hot[offset] = one_hot_b[shift + 16 - offset];
          end
        end
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      for (int column = 0; column < 4; column++) begin
        partner_select[4*index + column] = 1'b0;
        for (int word = 0; word < 5; word++) begin
          partner_select[4*index + column] = partner_select[4*index + column] ||
                                             ((partner_entry_b[word] == 4'(index)) &&
                                              offset_one_hot[4*word + column]);
        end
      end
    end
  end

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

// ===========================================================================
// taa_blend.sv : two-stage blend of current colour and history
// ===========================================================================

module taa_blend (
  input  logic        clk,
  input  logic [7:0]  alpha,
  input  logic [47:0] current,
  input  logic [47:0] history,
  output logic [47:0] blended
);

  // The history weight 256 - alpha is registered off the path. Alpha only
  // changes between frames, while the pipeline is empty.
  logic [8:0] beta;

  always_ff @(posedge clk)
    beta <= 9'd256 - 9'(alpha);

  // ---------------------------------------------------------------------------
  // Partial products, weights split at bit 4
  // ---------------------------------------------------------------------------

  // beta[8] is set only for beta = 256, when its other bits are clear, so its
  // term shares a slot with beta[4]. Every product fits in 20 bits.
  logic [19:0] current_low_sum [3];
  logic [19:0] current_high_sum [3];
  logic [19:0] history_low_sum [3];
  logic [19:0] history_high_sum [3];
  logic [19:0] current_low [3];
  logic [19:0] current_high [3];
  logic [19:0] history_low [3];
  logic [19:0] history_high [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_products
    logic [19:0] current_value;
    logic [19:0] history_value;
    logic [19:0] term [4][4];

    assign current_value = 20'(current[16*channel +: 16]);
    assign history_value = 20'(history[16*channel +: 16]);

    for (genvar k = 0; k < 4; k++) begin : g_terms
      assign term[0][k] = alpha[k] ? current_value << k : 20'd0;
      assign term[1][k] = alpha[k + 4] ? current_value << k : 20'd0;
      assign term[2][k] = beta[k] ? history_value << k : 20'd0;
      if (k == 0) begin : g_beta_top
        assign term[3][k] = beta[8] ? history_value << 4 : (beta[4] ? history_value : 20'd0);
      end else begin : g_beta_high
        assign term[3][k] = beta[k + 4] ? history_value << k : 20'd0;
      end
    end

    taa_sum4 #(.WIDTH(20)) u_current_low (
      .a   (term[0][0]),
      .b   (term[0][1]),
      .c   (term[0][2]),
      .d   (term[0][3]),
      .sum (current_low_sum[channel])
    );

    taa_sum4 #(.WIDTH(20)) u_current_high (
      .a   (term[1][0]),
      .b   (term[1][1]),
      .c   (term[1][2]),
      .d   (term[1][3]),
      .sum (current_high_sum[channel])
    );

    taa_sum4 #(.WIDTH(20)) u_history_low (
      .a   (term[2][0]),
      .b   (term[2][1]),
      .c   (term[2][2]),
      .d   (term[2][3]),
      .sum (history_low_sum[channel])
    );

    taa_sum4 #(.WIDTH(20)) u_history_high (
      .a   (term[3][0]),
      .b   (term[3][1]),
      .c   (term[3][2]),
      .d   (term[3][3]),
      .sum (history_high_sum[channel])
    );
  end

  always_ff @(posedge clk) begin
    current_low  <= current_low_sum;
    current_high <= current_high_sum;
    history_low  <= history_low_sum;
    history_high <= history_high_sum;
  end

  // ---------------------------------------------------------------------------
  // Sum and rounding
  // ---------------------------------------------------------------------------

  logic [23:0] sum [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_sum
    taa_sum4 #(.WIDTH(24), .OFFSET(128)) u_sum (
      .a   ({current_high[channel], 4'd0}),
      .b   (24'(current_low[channel])),
      .c   ({history_high[channel], 4'd0}),
      .d   (24'(history_low[channel])),
      .sum (sum[channel])
    );
  end

  always_ff @(posedge clk)
    for (int channel = 0; channel < 3; channel++)
      blended[16*channel +: 16] <= sum[channel][23:8];

endmodule

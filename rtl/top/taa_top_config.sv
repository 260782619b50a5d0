// ===========================================================================
// taa_top_config.sv : configuration commit, waiting set and active set
// ===========================================================================

module taa_top_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,
  input  logic        commit_req,
  output logic        commit_ack,
  input  logic        enable_pclk,
  output logic        enable,
  input  logic        frame_go,
  input  logic [3:0]  set_stripes,
  input  logic [11:0] set_height,
  input  logic [15:0] set_rows,
  input  logic [25:0] set_hist_base_l,
  input  logic [25:0] set_hist_base_r,
  input  logic [25:0] set_result_base_l,
  input  logic [25:0] set_result_base_r,
  input  logic [9:0]  set_pitch,
  input  logic [15:0] set_disp_scale,
  input  logic [15:0] set_depth_tol,
  input  logic [7:0]  set_alpha,
  input  logic        set_history_en,
  output logic [3:0]  cfg_stripes,
  output logic [11:0] cfg_height,
  output logic [15:0] cfg_rows,
  output logic [15:0] cfg_rows_m1,
  output logic [25:0] cfg_hist_base_l,
  output logic [25:0] cfg_hist_base_r,
  output logic [25:0] cfg_result_base_l,
  output logic [25:0] cfg_result_base_r,
  output logic [9:0]  cfg_pitch,
  output logic [15:0] cfg_disp_scale,
  output logic [15:0] cfg_depth_tol,
  output logic [7:0]  cfg_alpha,
  output logic        cfg_history_en
);

  localparam int SET_BITS = 4 + 12 + 16 + 4 * 26 + 10 + 16 + 16 + 8 + 1;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic commit_seen;
  logic capture;

  taa_sync u_commit_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  taa_sync u_enable_sync (
    .clk (clk),
    .d   (enable_pclk),
    .q   (enable)
  );

  // The set registers in the APB domain are held while the request is high,
  // so they are sampled here without synchronizers.
  assign capture = commit_seen && !commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (capture) begin
      commit_ack <= 1'b1;
    end else if (!commit_seen) begin
      commit_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting set
  // ---------------------------------------------------------------------------

  logic [SET_BITS-1:0] set_word;
  logic [SET_BITS-1:0] waiting_word;
  logic [SET_BITS-1:0] active_word;
  logic                waiting;

  assign set_word = {set_stripes, set_height, set_rows, set_hist_base_l, set_hist_base_r,
                     set_result_base_l, set_result_base_r, set_pitch, set_disp_scale,
                     set_depth_tol, set_alpha, set_history_en};

  logic waiting_clk;
  logic active_clk;

  taa_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_word <= set_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (capture) begin
      waiting <= 1'b1;
    end else if (frame_go) begin
      waiting <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Active set
  // ---------------------------------------------------------------------------

  taa_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || (frame_go && waiting)),
    .test_enable (test_scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_word <= '0;
    end else begin
      active_word <= waiting_word;
    end
  end

  assign {cfg_stripes, cfg_height, cfg_rows, cfg_hist_base_l, cfg_hist_base_r,
          cfg_result_base_l, cfg_result_base_r, cfg_pitch, cfg_disp_scale,
          cfg_depth_tol, cfg_alpha, cfg_history_en} = active_word;

  always_ff @(posedge clk) begin
    cfg_rows_m1 <= cfg_rows - 16'd1;
  end

endmodule

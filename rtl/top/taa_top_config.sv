// ===========================================================================
// taa_top_config.sv : configuration commit, waiting set and active copies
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
  output logic [15:0] lane_rows_m1 [4],
  output logic [35:0] slice_word   [4],
  output logic [48:0] reproj_word,
  output logic [77:0] fill_waiting,
  output logic [89:0] result_waiting
);

  localparam int SET_BITS = 4 + 12 + 16 + 4 * 26 + 10 + 16 + 16 + 8 + 1;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic       commit_seen;
  logic       capture;
  logic [1:0] go_delay;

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
  // so they are sampled here without synchronizers. The fill engine and the
  // result writer load their copies from the waiting set when their frame
  // start arrives, on the third edge after frame_go, so no set is captured
  // until then.
  assign capture = commit_seen && !commit_ack && !frame_go && (go_delay == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      go_delay <= 2'd0;
    end else begin
      go_delay <= {go_delay[0], frame_go};
    end
  end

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
  logic                waiting;

  assign set_word = {set_stripes, set_height, set_rows, set_hist_base_l, set_hist_base_r,
                     set_result_base_l, set_result_base_r, set_pitch, set_disp_scale,
                     set_depth_tol, set_alpha, set_history_en};

  logic waiting_clk;
  logic active_clk;

  taa_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (rst || capture),
    .test_enable (test_scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (rst) begin
      waiting_word <= '0;
    end else begin
      waiting_word <= set_word;
    end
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
  // Active copies
  // ---------------------------------------------------------------------------

  // One copy for each lane, slice and reprojection, loaded from the waiting
  // set at frame_go. Each copy leaves on its own route, so synthesis must
  // not merge them. The copies take the waiting set's reset value through
  // their load during a reset, which lasts far longer than the two cycles
  // this needs.
  logic [3:0]  waiting_stripes;
  logic [11:0] waiting_height;
  logic [15:0] waiting_rows;
  logic [25:0] waiting_hist_base_l;
  logic [25:0] waiting_hist_base_r;
  logic [25:0] waiting_result_base_l;
  logic [25:0] waiting_result_base_r;
  logic [9:0]  waiting_pitch;
  logic [15:0] waiting_disp_scale;
  logic [15:0] waiting_depth_tol;
  logic [7:0]  waiting_alpha;
  logic        waiting_history_en;

  assign {waiting_stripes, waiting_height, waiting_rows, waiting_hist_base_l, waiting_hist_base_r,
          waiting_result_base_l, waiting_result_base_r, waiting_pitch, waiting_disp_scale,
          waiting_depth_tol, waiting_alpha, waiting_history_en} = waiting_word;

  taa_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || (frame_go && waiting)),
    .test_enable (test_scan_en),
    .gclk        (active_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge active_clk) begin
      lane_rows_m1[index] <= waiting_rows - 16'd1;
    end

    (* keep *)
    always_ff @(posedge active_clk) begin
      slice_word[index] <= {waiting_alpha, waiting_height, waiting_rows};
    end
  end

  (* keep *)
  always_ff @(posedge active_clk) begin
    reproj_word <= {waiting_stripes, waiting_height, waiting_disp_scale, waiting_depth_tol,
                    waiting_history_en};
  end

  assign fill_waiting   = {waiting_stripes, waiting_height, waiting_hist_base_l, waiting_hist_base_r,
                           waiting_pitch};
  assign result_waiting = {waiting_height, waiting_rows, waiting_result_base_l, waiting_result_base_r,
                           waiting_pitch};

endmodule

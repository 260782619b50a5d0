// ===========================================================================
// taa_top.sv : Batiste-TAA resolve engine top level
// ===========================================================================

module taa_top #(
  localparam int SLICE_CHAINS  = 13,
  localparam int REPROJ_CHAINS = 23,
  localparam int OWN_CHAINS    = 17,
  localparam int SCAN_CHAINS   = 4 * SLICE_CHAINS + REPROJ_CHAINS + OWN_CHAINS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         lane0_valid,
  output logic         lane0_ready,
  input  logic [127:0] lane0_data,
  input  logic         lane0_sof,
  input  logic [1:0]   lane0_frame,
  input  logic         lane1_valid,
  output logic         lane1_ready,
  input  logic [127:0] lane1_data,
  input  logic         lane1_sof,
  input  logic [1:0]   lane1_frame,
  input  logic         lane2_valid,
  output logic         lane2_ready,
  input  logic [127:0] lane2_data,
  input  logic         lane2_sof,
  input  logic [1:0]   lane2_frame,
  input  logic         lane3_valid,
  output logic         lane3_ready,
  input  logic [127:0] lane3_data,
  input  logic         lane3_sof,
  input  logic [1:0]   lane3_frame,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  // Read and write responses are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         test_mode,
  input  logic         test_scan_en,
  // The top's own chains, bits 91:75, are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] test_scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       rst;
  logic       config_rst;
  logic [3:0] slice_rst;
  logic [3:0] lane_rst;
  logic       reproj_rst;
  logic       apb_rst;
  logic       core_rst_pclk;

  taa_top_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .rst           (rst),
    .config_rst    (config_rst),
    .slice_rst     (slice_rst),
    .lane_rst      (lane_rst),
    .reproj_rst    (reproj_rst),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk)
  );

  // ---------------------------------------------------------------------------
  // Register file and clock crossings
  // ---------------------------------------------------------------------------

  logic        enable_pclk;
  logic        enable;
  logic        commit_req;
  logic        commit_ack;
  logic        bist_req;
  logic        bist_ack;
  logic        status_req;
  logic        status_ack;
  logic [15:0] hold_frames;
  logic [31:0] hold_fill_stalls;
  logic [3:0]  hold_flags;
  logic [1:0]  hold_events;
  logic [4:0]  hold_bist_done;
  logic [43:0] hold_bist_fail;

  logic [3:0]  set_stripes;
  logic [11:0] set_height;
  logic [15:0] set_rows;
  // Bases and pitch are multiples of 64 bytes, so their low six bits stay
  // in the register file.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] set_hist_base_l;
  logic [31:0] set_hist_base_r;
  logic [31:0] set_result_base_l;
  logic [31:0] set_result_base_r;
  logic [15:0] set_pitch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] set_disp_scale;
  logic [15:0] set_depth_tol;
  logic [7:0]  set_alpha;
  logic        set_history_en;

  taa_top_apb u_apb (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .core_rst_pclk     (core_rst_pclk),
    .test_scan_en      (test_scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .enable            (enable_pclk),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .bist_req          (bist_req),
    .bist_ack          (bist_ack),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .hold_frames       (hold_frames),
    .hold_fill_stalls  (hold_fill_stalls),
    .hold_flags        (hold_flags),
    .hold_events       (hold_events),
    .hold_bist_done    (hold_bist_done),
    .hold_bist_fail    (hold_bist_fail),
    .set_stripes       (set_stripes),
    .set_height        (set_height),
    .set_rows          (set_rows),
    .set_hist_base_l   (set_hist_base_l),
    .set_hist_base_r   (set_hist_base_r),
    .set_result_base_l (set_result_base_l),
    .set_result_base_r (set_result_base_r),
    .set_pitch         (set_pitch),
    .set_disp_scale    (set_disp_scale),
    .set_depth_tol     (set_depth_tol),
    .set_alpha         (set_alpha),
    .set_history_en    (set_history_en)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic        frame_go;
  logic [3:0]  cfg_stripes;
  logic [11:0] cfg_height;
  logic [15:0] cfg_rows;
  logic [15:0] cfg_rows_m1;
  logic [25:0] cfg_hist_base_l;
  logic [25:0] cfg_hist_base_r;
  logic [25:0] cfg_result_base_l;
  logic [25:0] cfg_result_base_r;
  logic [9:0]  cfg_pitch;
  logic [15:0] cfg_disp_scale;
  logic [15:0] cfg_depth_tol;
  logic [7:0]  cfg_alpha;
  logic        cfg_history_en;

  taa_top_config u_config (
    .clk               (clk),
    .rst               (config_rst),
    .test_scan_en      (test_scan_en),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .enable_pclk       (enable_pclk),
    .enable            (enable),
    .frame_go          (frame_go),
    .set_stripes       (set_stripes),
    .set_height        (set_height),
    .set_rows          (set_rows),
    .set_hist_base_l   (set_hist_base_l[31:6]),
    .set_hist_base_r   (set_hist_base_r[31:6]),
    .set_result_base_l (set_result_base_l[31:6]),
    .set_result_base_r (set_result_base_r[31:6]),
    .set_pitch         (set_pitch[15:6]),
    .set_disp_scale    (set_disp_scale),
    .set_depth_tol     (set_depth_tol),
    .set_alpha         (set_alpha),
    .set_history_en    (set_history_en),
    .cfg_stripes       (cfg_stripes),
    .cfg_height        (cfg_height),
    .cfg_rows          (cfg_rows),
    .cfg_rows_m1       (cfg_rows_m1),
    .cfg_hist_base_l   (cfg_hist_base_l),
    .cfg_hist_base_r   (cfg_hist_base_r),
    .cfg_result_base_l (cfg_result_base_l),
    .cfg_result_base_r (cfg_result_base_r),
    .cfg_pitch         (cfg_pitch),
    .cfg_disp_scale    (cfg_disp_scale),
    .cfg_depth_tol     (cfg_depth_tol),
    .cfg_alpha         (cfg_alpha),
    .cfg_history_en    (cfg_history_en)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        bist_start;
  logic        bist_hold;
  logic        bist_active;
  logic        bist_done;
  logic        bist_failed;
  logic        bist_event;
  logic [43:0] bist_fail_flags;
  logic [4:0]  partition_done;
  logic [35:0] slice_fail;
  logic [7:0]  reproj_fail;
  logic        frame_active;

  taa_top_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .frame_active   (frame_active),
    .bist_start     (bist_start),
    .partition_done (partition_done),
    .slice_fail     (slice_fail),
    .reproj_fail    (reproj_fail),
    .bist_hold      (bist_hold),
    .bist_active    (bist_active),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_event     (bist_event),
    .fail_flags     (bist_fail_flags)
  );

  // ---------------------------------------------------------------------------
  // Frame gate and status
  // ---------------------------------------------------------------------------

  logic [3:0]  offer;
  logic [7:0]  offer_frame;
  logic [3:0]  discard;
  logic        drained;
  logic [3:0]  stall_fill;
  logic [3:0]  stall_fill_q;
  logic        frame_start;
  logic        frame_done;
  logic [15:0] frames;
  logic [31:0] fill_stalls;

  taa_top_frame u_frame (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .bist_hold    (bist_hold),
    .offer        (offer),
    .offer_frame  (offer_frame),
    .drained      (drained),
    .stall_fill   (stall_fill_q),
    .frame_go     (frame_go),
    .discard      (discard),
    .frame_start  (frame_start),
    .frame_active (frame_active),
    .frame_done   (frame_done),
    .frames       (frames),
    .fill_stalls  (fill_stalls)
  );

  taa_top_status u_status (
    .clk              (clk),
    .rst              (rst),
    .test_scan_en     (test_scan_en),
    .frames           (frames),
    .fill_stalls      (fill_stalls),
    .frame_active     (frame_active),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .partition_done   (partition_done),
    .bist_fail_flags  (bist_fail_flags),
    .frame_event      (frame_done),
    .bist_event       (bist_event),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .hold_frames      (hold_frames),
    .hold_fill_stalls (hold_fill_stalls),
    .hold_flags       (hold_flags),
    .hold_events      (hold_events),
    .hold_bist_done   (hold_bist_done),
    .hold_bist_fail   (hold_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Lane splitters
  // ---------------------------------------------------------------------------

  logic [3:0]   col_valid;
  logic [63:0]  col_data   [4];
  logic [3:0]   col_sof;
  logic [3:0]   col_credit;
  logic [3:0]   dm_valid;
  logic [63:0]  dm_data    [4];
  logic [3:0]   dm_sof;
  logic [3:0]   dm_credit;
  logic [3:2]   lane_dm_valid;
  logic [63:0]  lane_dm_data   [2:3];
  logic [3:2]   lane_dm_sof;
  logic [3:2]   lane_dm_credit;

  for (genvar lane = 2; lane < 4; lane++) begin : g_dm_link
    taa_top_link #(
      .WIDTH (65)
    ) u_dm_link (
      .clk        (clk),
      .rst        (lane_rst[lane]),
      .in_valid   (lane_dm_valid[lane]),
      .in_data    ({lane_dm_sof[lane], lane_dm_data[lane]}),
      .in_credit  (lane_dm_credit[lane]),
      .out_valid  (dm_valid[lane]),
      .out_data   ({dm_sof[lane], dm_data[lane]}),
      .out_credit (dm_credit[lane])
    );
  end

  taa_top_lane u_lane0 (
    .clk          (clk),
    .rst          (lane_rst[0]),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane0_valid),
    .lane_ready   (lane0_ready),
    .lane_data    (lane0_data),
    .lane_sof     (lane0_sof),
    .lane_frame   (lane0_frame),
    .cfg_rows_m1  (cfg_rows_m1),
    .offer        (offer[0]),
    .offer_frame  (offer_frame[1:0]),
    .start        (frame_go),
    .discard      (discard[0]),
    .col_valid    (col_valid[0]),
    .col_data     (col_data[0]),
    .col_sof      (col_sof[0]),
    .col_credit   (col_credit[0]),
    .dm_valid     (dm_valid[0]),
    .dm_data      (dm_data[0]),
    .dm_sof       (dm_sof[0]),
    .dm_credit    (dm_credit[0])
  );

  taa_top_lane u_lane1 (
    .clk          (clk),
    .rst          (lane_rst[1]),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane1_valid),
    .lane_ready   (lane1_ready),
    .lane_data    (lane1_data),
    .lane_sof     (lane1_sof),
    .lane_frame   (lane1_frame),
    .cfg_rows_m1  (cfg_rows_m1),
    .offer        (offer[1]),
    .offer_frame  (offer_frame[3:2]),
    .start        (frame_go),
    .discard      (discard[1]),
    .col_valid    (col_valid[1]),
    .col_data     (col_data[1]),
    .col_sof      (col_sof[1]),
    .col_credit   (col_credit[1]),
    .dm_valid     (dm_valid[1]),
    .dm_data      (dm_data[1]),
    .dm_sof       (dm_sof[1]),
    .dm_credit    (dm_credit[1])
  );

  taa_top_lane #(
    .DM_CREDITS (12)
  ) u_lane2 (
    .clk          (clk),
    .rst          (lane_rst[2]),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane2_valid),
    .lane_ready   (lane2_ready),
    .lane_data    (lane2_data),
    .lane_sof     (lane2_sof),
    .lane_frame   (lane2_frame),
    .cfg_rows_m1  (cfg_rows_m1),
    .offer        (offer[2]),
    .offer_frame  (offer_frame[5:4]),
    .start        (frame_go),
    .discard      (discard[2]),
    .col_valid    (col_valid[2]),
    .col_data     (col_data[2]),
    .col_sof      (col_sof[2]),
    .col_credit   (col_credit[2]),
    .dm_valid     (lane_dm_valid[2]),
    .dm_data      (lane_dm_data[2]),
    .dm_sof       (lane_dm_sof[2]),
    .dm_credit    (lane_dm_credit[2])
  );

  taa_top_lane #(
    .DM_CREDITS (12)
  ) u_lane3 (
    .clk          (clk),
    .rst          (lane_rst[3]),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane3_valid),
    .lane_ready   (lane3_ready),
    .lane_data    (lane3_data),
    .lane_sof     (lane3_sof),
    .lane_frame   (lane3_frame),
    .cfg_rows_m1  (cfg_rows_m1),
    .offer        (offer[3]),
    .offer_frame  (offer_frame[7:6]),
    .start        (frame_go),
    .discard      (discard[3]),
    .col_valid    (col_valid[3]),
    .col_data     (col_data[3]),
    .col_sof      (col_sof[3]),
    .col_credit   (col_credit[3]),
    .dm_valid     (lane_dm_valid[3]),
    .dm_data      (lane_dm_data[3]),
    .dm_sof       (lane_dm_sof[3]),
    .dm_credit    (lane_dm_credit[3])
  );

  // ---------------------------------------------------------------------------
  // Command links
  // ---------------------------------------------------------------------------

  logic [3:0]  reproj_cmd_valid;
  logic [47:0] reproj_cmd_data  [4];
  logic [3:0]  reproj_cmd_credit;
  logic [3:0]  cmd_valid;
  logic [47:0] cmd_data         [4];
  logic [3:0]  cmd_credit;


  taa_top_link u_link0 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (reproj_cmd_valid[0]),
    .in_data    (reproj_cmd_data[0]),
    .in_credit  (reproj_cmd_credit[0]),
    .out_valid  (cmd_valid[0]),
    .out_data   (cmd_data[0]),
    .out_credit (cmd_credit[0])
  );

  taa_top_link u_link1 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (reproj_cmd_valid[1]),
    .in_data    (reproj_cmd_data[1]),
    .in_credit  (reproj_cmd_credit[1]),
    .out_valid  (cmd_valid[1]),
    .out_data   (cmd_data[1]),
    .out_credit (cmd_credit[1])
  );

  taa_top_link u_link2 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (reproj_cmd_valid[2]),
    .in_data    (reproj_cmd_data[2]),
    .in_credit  (reproj_cmd_credit[2]),
    .out_valid  (cmd_valid[2]),
    .out_data   (cmd_data[2]),
    .out_credit (cmd_credit[2])
  );

  taa_top_link u_link3 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (reproj_cmd_valid[3]),
    .in_data    (reproj_cmd_data[3]),
    .in_credit  (reproj_cmd_credit[3]),
    .out_valid  (cmd_valid[3]),
    .out_data   (cmd_data[3]),
    .out_credit (cmd_credit[3])
  );

  // ---------------------------------------------------------------------------
  // History fill and result write
  // ---------------------------------------------------------------------------

  logic [3:0]   fill_valid;
  logic [255:0] fill_data;
  logic [3:0]   fill_credit;
  logic [3:0]   slice_fill_valid;
  logic [255:0] slice_fill_data;
  logic [3:0]   slice_fill_credit;
  logic [3:0]   slice_result_valid;
  logic [127:0] slice_result_data;
  logic [3:0]   slice_result_credit;
  logic [3:0]   result_valid;
  logic [127:0] result_data;
  logic [3:0]   result_credit;
  logic [3:0]   fill_credit_q;
  logic [3:0]   row_done;

  taa_top_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .test_scan_en    (test_scan_en),
    .frame_start     (frame_start),
    .cfg_stripes     (cfg_stripes),
    .cfg_height      (cfg_height),
    .cfg_hist_base_l (cfg_hist_base_l),
    .cfg_hist_base_r (cfg_hist_base_r),
    .cfg_pitch       (cfg_pitch),
    .row_done        (row_done),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit)
  );

  taa_top_result u_result (
    .clk               (clk),
    .rst               (rst),
    .test_scan_en      (test_scan_en),
    .frame_start       (frame_start),
    .cfg_height        (cfg_height),
    .cfg_rows          (cfg_rows),
    .cfg_result_base_l (cfg_result_base_l),
    .cfg_result_base_r (cfg_result_base_r),
    .cfg_pitch         (cfg_pitch),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_credit     (result_credit),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .row_done          (row_done),
    .drained           (drained)
  );

  // Result links, one stage by each slice ahead of the result writer's own
  // input register

  taa_top_link #(
    .WIDTH (32)
  ) u_result_link0 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_result_valid[0]),
    .in_data    (slice_result_data[31:0]),
    .in_credit  (slice_result_credit[0]),
    .out_valid  (result_valid[0]),
    .out_data   (result_data[31:0]),
    .out_credit (result_credit[0])
  );

  taa_top_link #(
    .WIDTH (32)
  ) u_result_link1 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_result_valid[1]),
    .in_data    (slice_result_data[63:32]),
    .in_credit  (slice_result_credit[1]),
    .out_valid  (result_valid[1]),
    .out_data   (result_data[63:32]),
    .out_credit (result_credit[1])
  );

  taa_top_link #(
    .WIDTH (32)
  ) u_result_link2 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_result_valid[2]),
    .in_data    (slice_result_data[95:64]),
    .in_credit  (slice_result_credit[2]),
    .out_valid  (result_valid[2]),
    .out_data   (result_data[95:64]),
    .out_credit (result_credit[2])
  );

  taa_top_link #(
    .WIDTH (32)
  ) u_result_link3 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_result_valid[3]),
    .in_data    (slice_result_data[127:96]),
    .in_credit  (slice_result_credit[3]),
    .out_valid  (result_valid[3]),
    .out_data   (result_data[127:96]),
    .out_credit (result_credit[3])
  );

  // Fill credits and stall flags are registered next to each slice, ahead
  // of the fill link stage and the stall counter. Slices 2 and 3 lie more
  // than one register hop from the counter, so their stall flags take a
  // second stage on the way.
  logic [3:2] stall_fill_far;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_credit_q  <= 4'd0;
      stall_fill_far <= 2'd0;
      stall_fill_q   <= 4'd0;
    end else begin
      fill_credit_q  <= slice_fill_credit;
      stall_fill_far <= stall_fill[3:2];
      stall_fill_q   <= {stall_fill_far, stall_fill[1:0]};
    end
  end

  // The fill buses cross the row of slices, so each has a link stage like
  // the command links.

  taa_top_link #(
    .WIDTH (64)
  ) u_fill_link0 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fill_valid[0]),
    .in_data    (fill_data[63:0]),
    .in_credit  (fill_credit[0]),
    .out_valid  (slice_fill_valid[0]),
    .out_data   (slice_fill_data[63:0]),
    .out_credit (fill_credit_q[0])
  );

  taa_top_link #(
    .WIDTH (64)
  ) u_fill_link1 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fill_valid[1]),
    .in_data    (fill_data[127:64]),
    .in_credit  (fill_credit[1]),
    .out_valid  (slice_fill_valid[1]),
    .out_data   (slice_fill_data[127:64]),
    .out_credit (fill_credit_q[1])
  );

  taa_top_link #(
    .WIDTH (64)
  ) u_fill_link2 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fill_valid[2]),
    .in_data    (fill_data[191:128]),
    .in_credit  (fill_credit[2]),
    .out_valid  (slice_fill_valid[2]),
    .out_data   (slice_fill_data[191:128]),
    .out_credit (fill_credit_q[2])
  );

  taa_top_link #(
    .WIDTH (64)
  ) u_fill_link3 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fill_valid[3]),
    .in_data    (fill_data[255:192]),
    .in_credit  (fill_credit[3]),
    .out_valid  (slice_fill_valid[3]),
    .out_data   (slice_fill_data[255:192]),
    .out_credit (fill_credit_q[3])
  );

  // Fixed burst fields: reads are two beats, writes one
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = '1;
  assign axi_wlast   = 1'b1;

  // ---------------------------------------------------------------------------
  // Resolve slices
  // ---------------------------------------------------------------------------

  logic [SLICE_CHAINS-1:0] slice_scan_out [4];
  logic [3:0]  slice_bist_done;
  logic [35:0] slice_bist_fail;
  logic [3:0]  slice_frame_start;
  logic [7:0]  slice_cfg_alpha  [4];
  logic [11:0] slice_cfg_height [4];
  logic [15:0] slice_cfg_rows   [4];

  // The configuration and the frame start cross the die to the far slices,
  // so each slice takes them from a stage of its own, one cycle later than
  // the rest of the top. Colour data reach a slice at least two cycles after
  // frame start, so the order at the slice is kept.
  for (genvar s = 0; s < 4; s++) begin : g_slice_control
    taa_top_slice_control u_control (
      .clk               (clk),
      .rst               (slice_rst[s]),
      .frame_start       (frame_start),
      .cfg_alpha         (cfg_alpha),
      .cfg_height        (cfg_height),
      .cfg_rows          (cfg_rows),
      .slice_frame_start (slice_frame_start[s]),
      .slice_cfg_alpha   (slice_cfg_alpha[s]),
      .slice_cfg_height  (slice_cfg_height[s]),
      .slice_cfg_rows    (slice_cfg_rows[s])
    );
  end


  taa_slice u_slice0 (
    .clk           (clk),
    .rst           (slice_rst[0]),
    .col_valid     (col_valid[0]),
    .col_data      (col_data[0]),
    .col_sof       (col_sof[0]),
    .col_credit    (col_credit[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_data      (cmd_data[0]),
    .cmd_credit    (cmd_credit[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_data     (slice_fill_data[63:0]),
    .fill_credit   (slice_fill_credit[0]),
    .result_valid  (slice_result_valid[0]),
    .result_data   (slice_result_data[31:0]),
    .result_credit (slice_result_credit[0]),
    .cfg_alpha     (slice_cfg_alpha[0]),
    .cfg_height    (slice_cfg_height[0]),
    .cfg_rows      (slice_cfg_rows[0]),
    .frame_start   (slice_frame_start[0]),
    .stall_fill    (stall_fill[0]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[8:0]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .test_scan_out (slice_scan_out[0])
  );

  taa_slice u_slice1 (
    .clk           (clk),
    .rst           (slice_rst[1]),
    .col_valid     (col_valid[1]),
    .col_data      (col_data[1]),
    .col_sof       (col_sof[1]),
    .col_credit    (col_credit[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_data      (cmd_data[1]),
    .cmd_credit    (cmd_credit[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_data     (slice_fill_data[127:64]),
    .fill_credit   (slice_fill_credit[1]),
    .result_valid  (slice_result_valid[1]),
    .result_data   (slice_result_data[63:32]),
    .result_credit (slice_result_credit[1]),
    .cfg_alpha     (slice_cfg_alpha[1]),
    .cfg_height    (slice_cfg_height[1]),
    .cfg_rows      (slice_cfg_rows[1]),
    .frame_start   (slice_frame_start[1]),
    .stall_fill    (stall_fill[1]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[17:9]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .test_scan_out (slice_scan_out[1])
  );

  taa_slice u_slice2 (
    .clk           (clk),
    .rst           (slice_rst[2]),
    .col_valid     (col_valid[2]),
    .col_data      (col_data[2]),
    .col_sof       (col_sof[2]),
    .col_credit    (col_credit[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_data      (cmd_data[2]),
    .cmd_credit    (cmd_credit[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_data     (slice_fill_data[191:128]),
    .fill_credit   (slice_fill_credit[2]),
    .result_valid  (slice_result_valid[2]),
    .result_data   (slice_result_data[95:64]),
    .result_credit (slice_result_credit[2]),
    .cfg_alpha     (slice_cfg_alpha[2]),
    .cfg_height    (slice_cfg_height[2]),
    .cfg_rows      (slice_cfg_rows[2]),
    .frame_start   (slice_frame_start[2]),
    .stall_fill    (stall_fill[2]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[26:18]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .test_scan_out (slice_scan_out[2])
  );

  taa_slice u_slice3 (
    .clk           (clk),
    .rst           (slice_rst[3]),
    .col_valid     (col_valid[3]),
    .col_data      (col_data[3]),
    .col_sof       (col_sof[3]),
    .col_credit    (col_credit[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_data      (cmd_data[3]),
    .cmd_credit    (cmd_credit[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_data     (slice_fill_data[255:192]),
    .fill_credit   (slice_fill_credit[3]),
    .result_valid  (slice_result_valid[3]),
    .result_data   (slice_result_data[127:96]),
    .result_credit (slice_result_credit[3]),
    .cfg_alpha     (slice_cfg_alpha[3]),
    .cfg_height    (slice_cfg_height[3]),
    .cfg_rows      (slice_cfg_rows[3]),
    .frame_start   (slice_frame_start[3]),
    .stall_fill    (stall_fill[3]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[35:27]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .test_scan_out (slice_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Reprojection
  // ---------------------------------------------------------------------------

  logic       reproj_bist_done;
  logic [7:0] reproj_bist_fail;
  logic [REPROJ_CHAINS-1:0] reproj_scan_out;

  taa_reproj u_reproj (
    .clk            (clk),
    .rst            (reproj_rst),
    .dm0_valid      (dm_valid[0]),
    .dm0_data       (dm_data[0]),
    .dm0_sof        (dm_sof[0]),
    .dm0_credit     (dm_credit[0]),
    .cmd0_valid     (reproj_cmd_valid[0]),
    .cmd0_data      (reproj_cmd_data[0]),
    .cmd0_credit    (reproj_cmd_credit[0]),
    .dm1_valid      (dm_valid[1]),
    .dm1_data       (dm_data[1]),
    .dm1_sof        (dm_sof[1]),
    .dm1_credit     (dm_credit[1]),
    .cmd1_valid     (reproj_cmd_valid[1]),
    .cmd1_data      (reproj_cmd_data[1]),
    .cmd1_credit    (reproj_cmd_credit[1]),
    .dm2_valid      (dm_valid[2]),
    .dm2_data       (dm_data[2]),
    .dm2_sof        (dm_sof[2]),
    .dm2_credit     (dm_credit[2]),
    .cmd2_valid     (reproj_cmd_valid[2]),
    .cmd2_data      (reproj_cmd_data[2]),
    .cmd2_credit    (reproj_cmd_credit[2]),
    .dm3_valid      (dm_valid[3]),
    .dm3_data       (dm_data[3]),
    .dm3_sof        (dm_sof[3]),
    .dm3_credit     (dm_credit[3]),
    .cmd3_valid     (reproj_cmd_valid[3]),
    .cmd3_data      (reproj_cmd_data[3]),
    .cmd3_credit    (reproj_cmd_credit[3]),
    .cfg_stripes    (cfg_stripes),
    .cfg_height     (cfg_height),
    .cfg_disp_scale (cfg_disp_scale),
    .cfg_depth_tol  (cfg_depth_tol),
    .cfg_history_en (cfg_history_en),
    .bist_start     (bist_start),
    .bist_done      (reproj_bist_done),
    .bist_fail      (reproj_bist_fail),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[SLICE_CHAINS*4 +: REPROJ_CHAINS]),
    .test_scan_out  (reproj_scan_out)
  );

  // BIST flags, registered once by the sequencer. Slices 2 and 3 lie more
  // than one register hop from it, so theirs take a second stage.
  logic [3:2]  bist_done_far;
  logic [35:18] bist_fail_far;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done_far  <= 2'd0;
      bist_fail_far  <= 18'd0;
      partition_done <= 5'd0;
      slice_fail     <= 36'd0;
      reproj_fail    <= 8'd0;
    end else begin
      bist_done_far  <= slice_bist_done[3:2];
      bist_fail_far  <= slice_bist_fail[35:18];
      partition_done <= {reproj_bist_done, bist_done_far, slice_bist_done[1:0]};
      slice_fail     <= {bist_fail_far, slice_bist_fail[17:0]};
      reproj_fail    <= reproj_bist_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------

  assign test_scan_out = {{OWN_CHAINS{1'b0}}, reproj_scan_out, slice_scan_out[3], slice_scan_out[2],
                          slice_scan_out[1], slice_scan_out[0]};

endmodule

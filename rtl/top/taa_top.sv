// ===========================================================================
// taa_top.sv : Batiste-TAA resolve engine top level
// ===========================================================================

module taa_top #(
  localparam int SLICE_CHAINS  = 13,
  localparam int REPROJ_CHAINS = 23,
  localparam int OWN_CHAINS    = 19,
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
  // The top's own chains, bits 93:75, are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] test_scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic rst;
  logic apb_rst;
  logic core_rst_pclk;

  taa_top_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .core_reset    (core_reset),
    .rst           (rst),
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
  logic [15:0] copy_lane_rows_m1 [4];
  logic [35:0] copy_slice        [4];
  logic [48:0] copy_reproj;
  logic [77:0] fill_waiting;
  logic [89:0] result_waiting;

  taa_top_config u_config (
    .clk               (clk),
    .rst               (rst),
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
    .lane_rows_m1      (copy_lane_rows_m1),
    .slice_word        (copy_slice),
    .reproj_word       (copy_reproj),
    .fill_waiting      (fill_waiting),
    .result_waiting    (result_waiting)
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
  logic [4:0]  bist_done_flags;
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
    .fail_flags     (bist_fail_flags),
    .done_flags     (bist_done_flags)
  );

  // ---------------------------------------------------------------------------
  // Frame gate and status
  // ---------------------------------------------------------------------------

  logic [3:0]  offer;
  logic [7:0]  offer_frame;
  logic [3:0]  discard;
  logic        drained;
  logic [3:0]  stall_fill;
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
    .stall_fill   (stall_fill),
    .frame_go     (frame_go),
    .discard      (discard),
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
    .partition_done   (bist_done_flags),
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
  // Control routes
  // ---------------------------------------------------------------------------

  // Every route leaves the control region from a source register of its
  // own (stage 0) and passes one stage or more on its way. Source
  // registers and the stages of routes without a return have no backward
  // bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unused_back       [17];
  /* verilator lint_on UNUSEDSIGNAL */

  // Lanes: reset, frame start, discard and row limit out, offer back. The
  // row limits of lanes 1 and 2 reach their lane's own register within one
  // hop and need no stage.
  logic [2:0]  lane_source       [4];
  logic [3:0]  lane_rst;
  logic [3:0]  lane_start;
  logic [3:0]  lane_discard;
  logic [15:0] lane_rows_m1      [4];
  logic [3:0]  lane_offer;
  logic [1:0]  lane_offer_frame  [4];

  assign lane_rows_m1[1] = copy_lane_rows_m1[1];
  assign lane_rows_m1[2] = copy_lane_rows_m1[2];

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_lane0_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, discard[0]}),
    .forward_out  (lane_source[0]),
    .backward_in  (1'b0),
    .backward_out (unused_back[0])
  );

  taa_top_hop #(
    .FORWARD  (19),
    .BACKWARD (3)
  ) u_hop_lane0_1 (
    .clk          (clk),
    .forward_in   ({lane_source[0], copy_lane_rows_m1[0]}),
    .forward_out  ({lane_rst[0], lane_start[0], lane_discard[0], lane_rows_m1[0]}),
    .backward_in  ({lane_offer[0], lane_offer_frame[0]}),
    .backward_out ({offer[0], offer_frame[1:0]})
  );

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_lane1_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, discard[1]}),
    .forward_out  (lane_source[1]),
    .backward_in  (1'b0),
    .backward_out (unused_back[1])
  );

  taa_top_hop #(
    .FORWARD  (3),
    .BACKWARD (3)
  ) u_hop_lane1_1 (
    .clk          (clk),
    .forward_in   (lane_source[1]),
    .forward_out  ({lane_rst[1], lane_start[1], lane_discard[1]}),
    .backward_in  ({lane_offer[1], lane_offer_frame[1]}),
    .backward_out ({offer[1], offer_frame[3:2]})
  );

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_lane2_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, discard[2]}),
    .forward_out  (lane_source[2]),
    .backward_in  (1'b0),
    .backward_out (unused_back[2])
  );

  taa_top_hop #(
    .FORWARD  (3),
    .BACKWARD (3)
  ) u_hop_lane2_1 (
    .clk          (clk),
    .forward_in   (lane_source[2]),
    .forward_out  ({lane_rst[2], lane_start[2], lane_discard[2]}),
    .backward_in  ({lane_offer[2], lane_offer_frame[2]}),
    .backward_out ({offer[2], offer_frame[5:4]})
  );

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_lane3_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, discard[3]}),
    .forward_out  (lane_source[3]),
    .backward_in  (1'b0),
    .backward_out (unused_back[3])
  );

  taa_top_hop #(
    .FORWARD  (19),
    .BACKWARD (3)
  ) u_hop_lane3_1 (
    .clk          (clk),
    .forward_in   ({lane_source[3], copy_lane_rows_m1[3]}),
    .forward_out  ({lane_rst[3], lane_start[3], lane_discard[3], lane_rows_m1[3]}),
    .backward_in  ({lane_offer[3], lane_offer_frame[3]}),
    .backward_out ({offer[3], offer_frame[7:6]})
  );

  // Slices: reset, frame start, BIST start and configuration out, stall
  // and BIST flags back. Slice 3's BIST start and flags take flags3. The
  // copies for slices 1 and 2 reach the slices' pins within one hop and
  // arrive a cycle ahead of frame start.
  logic [2:0]  slice_source      [3];
  logic [1:0]  slice3_source;
  logic [3:0]  slice_rst;
  logic [3:0]  slice_frame_start;
  logic [3:0]  slice_bist_start;
  logic [35:0] slice_config      [4];
  logic [3:0]  slice_stall;
  logic [3:0]  slice_bist_done;
  logic [35:0] slice_bist_fail;
  logic [2:0]  flags3_start;
  logic [10:0] flags3_backward   [3];

  assign slice_config[1] = copy_slice[1];
  assign slice_config[2] = copy_slice[2];

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_slice0_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, bist_start}),
    .forward_out  (slice_source[0]),
    .backward_in  (1'b0),
    .backward_out (unused_back[4])
  );

  taa_top_hop #(
    .FORWARD  (39),
    .BACKWARD (11)
  ) u_hop_slice0_1 (
    .clk          (clk),
    .forward_in   ({slice_source[0], copy_slice[0]}),
    .forward_out  ({slice_rst[0], slice_frame_start[0], slice_bist_start[0], slice_config[0]}),
    .backward_in  ({slice_stall[0], slice_bist_done[0], slice_bist_fail[8:0]}),
    .backward_out ({stall_fill[0], partition_done[0], slice_fail[8:0]})
  );

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_slice1_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, bist_start}),
    .forward_out  (slice_source[1]),
    .backward_in  (1'b0),
    .backward_out (unused_back[5])
  );

  taa_top_hop #(
    .FORWARD  (3),
    .BACKWARD (11)
  ) u_hop_slice1_1 (
    .clk          (clk),
    .forward_in   (slice_source[1]),
    .forward_out  ({slice_rst[1], slice_frame_start[1], slice_bist_start[1]}),
    .backward_in  ({slice_stall[1], slice_bist_done[1], slice_bist_fail[17:9]}),
    .backward_out ({stall_fill[1], partition_done[1], slice_fail[17:9]})
  );

  taa_top_hop #(
    .FORWARD (3)
  ) u_hop_slice2_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go, bist_start}),
    .forward_out  (slice_source[2]),
    .backward_in  (1'b0),
    .backward_out (unused_back[6])
  );

  taa_top_hop #(
    .FORWARD  (3),
    .BACKWARD (11)
  ) u_hop_slice2_1 (
    .clk          (clk),
    .forward_in   (slice_source[2]),
    .forward_out  ({slice_rst[2], slice_frame_start[2], slice_bist_start[2]}),
    .backward_in  ({slice_stall[2], slice_bist_done[2], slice_bist_fail[26:18]}),
    .backward_out ({stall_fill[2], partition_done[2], slice_fail[26:18]})
  );

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_slice3_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go}),
    .forward_out  (slice3_source),
    .backward_in  (1'b0),
    .backward_out (unused_back[7])
  );

  taa_top_hop #(
    .FORWARD (38)
  ) u_hop_slice3_1 (
    .clk          (clk),
    .forward_in   ({slice3_source, copy_slice[3]}),
    .forward_out  ({slice_rst[3], slice_frame_start[3], slice_config[3]}),
    .backward_in  (1'b0),
    .backward_out (unused_back[13])
  );

  taa_top_hop #(
    .FORWARD (1)
  ) u_hop_flags3_0 (
    .clk          (clk),
    .forward_in   (bist_start),
    .forward_out  (flags3_start[0]),
    .backward_in  (1'b0),
    .backward_out (unused_back[8])
  );

  taa_top_hop #(
    .FORWARD  (1),
    .BACKWARD (11)
  ) u_hop_flags3_1 (
    .clk          (clk),
    .forward_in   (flags3_start[0]),
    .forward_out  (flags3_start[1]),
    .backward_in  (flags3_backward[1]),
    .backward_out ({stall_fill[3], partition_done[3], slice_fail[35:27]})
  );

  taa_top_hop #(
    .FORWARD  (1),
    .BACKWARD (11)
  ) u_hop_flags3_2 (
    .clk          (clk),
    .forward_in   (flags3_start[1]),
    .forward_out  (flags3_start[2]),
    .backward_in  (flags3_backward[2]),
    .backward_out (flags3_backward[1])
  );

  taa_top_hop #(
    .FORWARD  (1),
    .BACKWARD (11)
  ) u_hop_flags3_3 (
    .clk          (clk),
    .forward_in   (flags3_start[2]),
    .forward_out  (slice_bist_start[3]),
    .backward_in  ({slice_stall[3], slice_bist_done[3], slice_bist_fail[35:27]}),
    .backward_out (flags3_backward[2])
  );

  // Reprojection: reset, BIST start and configuration out, BIST flags back
  logic [1:0]  reproj_source;
  logic        reproj_rst;
  logic        reproj_bist_start;
  logic [48:0] reproj_config;
  logic        reproj_bist_done;
  logic [7:0]  reproj_bist_fail;

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_reproj_0 (
    .clk          (clk),
    .forward_in   ({core_reset, bist_start}),
    .forward_out  (reproj_source),
    .backward_in  (1'b0),
    .backward_out (unused_back[9])
  );

  taa_top_hop #(
    .FORWARD  (51),
    .BACKWARD (9)
  ) u_hop_reproj_1 (
    .clk          (clk),
    .forward_in   ({reproj_source, copy_reproj}),
    .forward_out  ({reproj_rst, reproj_bist_start, reproj_config}),
    .backward_in  ({reproj_bist_done, reproj_bist_fail}),
    .backward_out ({partition_done[4], reproj_fail})
  );

  // Fill engine and result writer: reset and frame start. Each loads its
  // configuration from the waiting set when its frame start arrives.
  logic [1:0]  fill_source;
  logic        fill_rst;
  logic        fill_start;
  logic [1:0]  result_source;
  logic        result_rst;
  logic        result_start;

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_fill_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go}),
    .forward_out  (fill_source),
    .backward_in  (1'b0),
    .backward_out (unused_back[10])
  );

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_fill_1 (
    .clk          (clk),
    .forward_in   (fill_source),
    .forward_out  ({fill_rst, fill_start}),
    .backward_in  (1'b0),
    .backward_out (unused_back[14])
  );

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_result_0 (
    .clk          (clk),
    .forward_in   ({core_reset, frame_go}),
    .forward_out  (result_source),
    .backward_in  (1'b0),
    .backward_out (unused_back[11])
  );

  taa_top_hop #(
    .FORWARD (2)
  ) u_hop_result_1 (
    .clk          (clk),
    .forward_in   (result_source),
    .forward_out  ({result_rst, result_start}),
    .backward_in  (1'b0),
    .backward_out (unused_back[15])
  );

  // AXI pins: reset. Their ready and valid registers are held on the OR of
  // the pins' own synchronizer, which asserts at the first edge of a core
  // reset, and of the region's reset register, which releases them with
  // the fill engine and the result writer.
  logic        west_source;
  logic        west_rst;
  logic        axi_reset_q;
  logic        axi_pin_reset;
  logic        axi_pin_hold;

  taa_top_hop #(
    .FORWARD (1)
  ) u_hop_west_0 (
    .clk          (clk),
    .forward_in   (core_reset),
    .forward_out  (west_source),
    .backward_in  (1'b0),
    .backward_out (unused_back[12])
  );

  taa_top_hop #(
    .FORWARD (1)
  ) u_hop_west_1 (
    .clk          (clk),
    .forward_in   (west_source),
    .forward_out  (west_rst),
    .backward_in  (1'b0),
    .backward_out (unused_back[16])
  );

  (* keep *)
  always_ff @(posedge clk) begin
    axi_reset_q <= west_rst;
  end

  taa_reset_sync u_axi_pin_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (axi_pin_reset)
  );

  assign axi_pin_hold = axi_reset_q || axi_pin_reset;

  // ---------------------------------------------------------------------------
  // Lane splitters
  // ---------------------------------------------------------------------------

  logic [3:0]   col_valid;
  logic [63:0]  col_data       [4];
  logic [3:0]   col_sof;
  logic [3:0]   col_credit;
  logic [3:0]   lane_dm_valid;
  logic [63:0]  lane_dm_data   [4];
  logic [3:0]   lane_dm_sof;
  logic [3:0]   lane_dm_credit;
  logic [3:0]   dm_valid;
  logic [63:0]  dm_data        [4];
  logic [3:0]   dm_sof;
  logic [3:0]   dm_credit;
  logic [65:0]  dm3_middle;
  logic         dm3_middle_credit;

  taa_top_lane u_lane0 (
    .clk          (clk),
    .rst          (lane_rst[0]),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane0_valid),
    .lane_ready   (lane0_ready),
    .lane_data    (lane0_data),
    .lane_sof     (lane0_sof),
    .lane_frame   (lane0_frame),
    .cfg_rows_m1  (lane_rows_m1[0]),
    .offer        (lane_offer[0]),
    .offer_frame  (lane_offer_frame[0]),
    .start        (lane_start[0]),
    .discard      (lane_discard[0]),
    .col_valid    (col_valid[0]),
    .col_data     (col_data[0]),
    .col_sof      (col_sof[0]),
    .col_credit   (col_credit[0]),
    .dm_valid     (lane_dm_valid[0]),
    .dm_data      (lane_dm_data[0]),
    .dm_sof       (lane_dm_sof[0]),
    .dm_credit    (lane_dm_credit[0])
  );

  taa_top_lane u_lane1 (
    .clk          (clk),
    .rst          (lane_rst[1]),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane1_valid),
    .lane_ready   (lane1_ready),
    .lane_data    (lane1_data),
    .lane_sof     (lane1_sof),
    .lane_frame   (lane1_frame),
    .cfg_rows_m1  (lane_rows_m1[1]),
    .offer        (lane_offer[1]),
    .offer_frame  (lane_offer_frame[1]),
    .start        (lane_start[1]),
    .discard      (lane_discard[1]),
    .col_valid    (col_valid[1]),
    .col_data     (col_data[1]),
    .col_sof      (col_sof[1]),
    .col_credit   (col_credit[1]),
    .dm_valid     (lane_dm_valid[1]),
    .dm_data      (lane_dm_data[1]),
    .dm_sof       (lane_dm_sof[1]),
    .dm_credit    (lane_dm_credit[1])
  );

  taa_top_lane #(
    .DM_CREDITS (12)
  ) u_lane2 (
    .clk          (clk),
    .rst          (lane_rst[2]),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane2_valid),
    .lane_ready   (lane2_ready),
    .lane_data    (lane2_data),
    .lane_sof     (lane2_sof),
    .lane_frame   (lane2_frame),
    .cfg_rows_m1  (lane_rows_m1[2]),
    .offer        (lane_offer[2]),
    .offer_frame  (lane_offer_frame[2]),
    .start        (lane_start[2]),
    .discard      (lane_discard[2]),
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
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .lane_valid   (lane3_valid),
    .lane_ready   (lane3_ready),
    .lane_data    (lane3_data),
    .lane_sof     (lane3_sof),
    .lane_frame   (lane3_frame),
    .cfg_rows_m1  (lane_rows_m1[3]),
    .offer        (lane_offer[3]),
    .offer_frame  (lane_offer_frame[3]),
    .start        (lane_start[3]),
    .discard      (lane_discard[3]),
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
  // Depth-motion routes
  // ---------------------------------------------------------------------------

  // One stage for lanes 0 to 2 and two for lane 3, words forward and
  // credits back

  taa_top_hop #(
    .FORWARD  (66),
    .BACKWARD (1)
  ) u_hop_dm0_1 (
    .clk          (clk),
    .forward_in   ({lane_dm_valid[0], lane_dm_sof[0], lane_dm_data[0]}),
    .forward_out  ({dm_valid[0], dm_sof[0], dm_data[0]}),
    .backward_in  (dm_credit[0]),
    .backward_out (lane_dm_credit[0])
  );

  taa_top_hop #(
    .FORWARD  (66),
    .BACKWARD (1)
  ) u_hop_dm1_1 (
    .clk          (clk),
    .forward_in   ({lane_dm_valid[1], lane_dm_sof[1], lane_dm_data[1]}),
    .forward_out  ({dm_valid[1], dm_sof[1], dm_data[1]}),
    .backward_in  (dm_credit[1]),
    .backward_out (lane_dm_credit[1])
  );

  taa_top_hop #(
    .FORWARD  (66),
    .BACKWARD (1)
  ) u_hop_dm2_1 (
    .clk          (clk),
    .forward_in   ({lane_dm_valid[2], lane_dm_sof[2], lane_dm_data[2]}),
    .forward_out  ({dm_valid[2], dm_sof[2], dm_data[2]}),
    .backward_in  (dm_credit[2]),
    .backward_out (lane_dm_credit[2])
  );

  taa_top_hop #(
    .FORWARD  (66),
    .BACKWARD (1)
  ) u_hop_dm3_1 (
    .clk          (clk),
    .forward_in   ({lane_dm_valid[3], lane_dm_sof[3], lane_dm_data[3]}),
    .forward_out  (dm3_middle),
    .backward_in  (dm3_middle_credit),
    .backward_out (lane_dm_credit[3])
  );

  taa_top_hop #(
    .FORWARD  (66),
    .BACKWARD (1)
  ) u_hop_dm3_2 (
    .clk          (clk),
    .forward_in   (dm3_middle),
    .forward_out  ({dm_valid[3], dm_sof[3], dm_data[3]}),
    .backward_in  (dm_credit[3]),
    .backward_out (dm3_middle_credit)
  );

  // ---------------------------------------------------------------------------
  // Command routes
  // ---------------------------------------------------------------------------

  logic [3:0]  reproj_cmd_valid;
  logic [47:0] reproj_cmd_data  [4];
  logic [3:0]  reproj_cmd_credit;
  logic [3:0]  cmd_valid;
  logic [47:0] cmd_data         [4];
  logic [3:0]  cmd_credit;


  taa_top_hop #(
    .FORWARD  (49),
    .BACKWARD (1)
  ) u_hop_cmd0_1 (
    .clk          (clk),
    .forward_in   ({reproj_cmd_valid[0], reproj_cmd_data[0]}),
    .forward_out  ({cmd_valid[0], cmd_data[0]}),
    .backward_in  (cmd_credit[0]),
    .backward_out (reproj_cmd_credit[0])
  );

  taa_top_hop #(
    .FORWARD  (49),
    .BACKWARD (1)
  ) u_hop_cmd1_1 (
    .clk          (clk),
    .forward_in   ({reproj_cmd_valid[1], reproj_cmd_data[1]}),
    .forward_out  ({cmd_valid[1], cmd_data[1]}),
    .backward_in  (cmd_credit[1]),
    .backward_out (reproj_cmd_credit[1])
  );

  taa_top_hop #(
    .FORWARD  (49),
    .BACKWARD (1)
  ) u_hop_cmd2_1 (
    .clk          (clk),
    .forward_in   ({reproj_cmd_valid[2], reproj_cmd_data[2]}),
    .forward_out  ({cmd_valid[2], cmd_data[2]}),
    .backward_in  (cmd_credit[2]),
    .backward_out (reproj_cmd_credit[2])
  );

  taa_top_hop #(
    .FORWARD  (49),
    .BACKWARD (1)
  ) u_hop_cmd3_1 (
    .clk          (clk),
    .forward_in   ({reproj_cmd_valid[3], reproj_cmd_data[3]}),
    .forward_out  ({cmd_valid[3], cmd_data[3]}),
    .backward_in  (cmd_credit[3]),
    .backward_out (reproj_cmd_credit[3])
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
  logic [3:0]   row_done;
  logic [32:0]  result3_word     [2];
  logic [1:0]   result3_credit;

  taa_top_fill u_fill (
    .clk             (clk),
    .route_rst       (fill_rst),
    .pin_rst         (axi_pin_hold),
    .test_scan_en    (test_scan_en),
    .route_start     (fill_start),
    .waiting_set     (fill_waiting),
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
    .route_rst         (result_rst),
    .pin_rst           (axi_pin_hold),
    .test_scan_en      (test_scan_en),
    .route_start       (result_start),
    .waiting_set       (result_waiting),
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

  // Fill words of slices 0 and 1 and results of slices 0 and 1 cross
  // straight between the engines' boxed registers and the slices' pins.
  assign slice_fill_valid[1:0]      = fill_valid[1:0];
  assign slice_fill_data[127:0]     = fill_data[127:0];
  assign fill_credit[1:0]           = slice_fill_credit[1:0];
  assign result_valid[1:0]          = slice_result_valid[1:0];
  assign result_data[63:0]          = slice_result_data[63:0];
  assign slice_result_credit[1:0]   = result_credit[1:0];

  // Fill words of slices 2 and 3 take one stage each

  taa_top_hop #(
    .FORWARD  (65),
    .BACKWARD (1)
  ) u_hop_fill2_1 (
    .clk          (clk),
    .forward_in   ({fill_valid[2], fill_data[191:128]}),
    .forward_out  ({slice_fill_valid[2], slice_fill_data[191:128]}),
    .backward_in  (slice_fill_credit[2]),
    .backward_out (fill_credit[2])
  );

  taa_top_hop #(
    .FORWARD  (65),
    .BACKWARD (1)
  ) u_hop_fill3_1 (
    .clk          (clk),
    .forward_in   ({fill_valid[3], fill_data[255:192]}),
    .forward_out  ({slice_fill_valid[3], slice_fill_data[255:192]}),
    .backward_in  (slice_fill_credit[3]),
    .backward_out (fill_credit[3])
  );

  // Results of slice 2 take one stage, those of slice 3 three along the
  // south strip

  taa_top_hop #(
    .FORWARD  (33),
    .BACKWARD (1)
  ) u_hop_result2_1 (
    .clk          (clk),
    .forward_in   ({slice_result_valid[2], slice_result_data[95:64]}),
    .forward_out  ({result_valid[2], result_data[95:64]}),
    .backward_in  (result_credit[2]),
    .backward_out (slice_result_credit[2])
  );

  taa_top_hop #(
    .FORWARD  (33),
    .BACKWARD (1)
  ) u_hop_result3_1 (
    .clk          (clk),
    .forward_in   ({slice_result_valid[3], slice_result_data[127:96]}),
    .forward_out  (result3_word[0]),
    .backward_in  (result3_credit[0]),
    .backward_out (slice_result_credit[3])
  );

  taa_top_hop #(
    .FORWARD  (33),
    .BACKWARD (1)
  ) u_hop_result3_2 (
    .clk          (clk),
    .forward_in   (result3_word[0]),
    .forward_out  (result3_word[1]),
    .backward_in  (result3_credit[1]),
    .backward_out (result3_credit[0])
  );

  taa_top_hop #(
    .FORWARD  (33),
    .BACKWARD (1)
  ) u_hop_result3_3 (
    .clk          (clk),
    .forward_in   (result3_word[1]),
    .forward_out  ({result_valid[3], result_data[127:96]}),
    .backward_in  (result_credit[3]),
    .backward_out (result3_credit[1])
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
    .cfg_alpha     (slice_config[0][35:28]),
    .cfg_height    (slice_config[0][27:16]),
    .cfg_rows      (slice_config[0][15:0]),
    .frame_start   (slice_frame_start[0]),
    .stall_fill    (slice_stall[0]),
    .bist_start    (slice_bist_start[0]),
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
    .cfg_alpha     (slice_config[1][35:28]),
    .cfg_height    (slice_config[1][27:16]),
    .cfg_rows      (slice_config[1][15:0]),
    .frame_start   (slice_frame_start[1]),
    .stall_fill    (slice_stall[1]),
    .bist_start    (slice_bist_start[1]),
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
    .cfg_alpha     (slice_config[2][35:28]),
    .cfg_height    (slice_config[2][27:16]),
    .cfg_rows      (slice_config[2][15:0]),
    .frame_start   (slice_frame_start[2]),
    .stall_fill    (slice_stall[2]),
    .bist_start    (slice_bist_start[2]),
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
    .cfg_alpha     (slice_config[3][35:28]),
    .cfg_height    (slice_config[3][27:16]),
    .cfg_rows      (slice_config[3][15:0]),
    .frame_start   (slice_frame_start[3]),
    .stall_fill    (slice_stall[3]),
    .bist_start    (slice_bist_start[3]),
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
    .cfg_stripes    (reproj_config[48:45]),
    .cfg_height     (reproj_config[44:33]),
    .cfg_disp_scale (reproj_config[32:17]),
    .cfg_depth_tol  (reproj_config[16:1]),
    .cfg_history_en (reproj_config[0]),
    .bist_start     (reproj_bist_start),
    .bist_done      (reproj_bist_done),
    .bist_fail      (reproj_bist_fail),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[SLICE_CHAINS*4 +: REPROJ_CHAINS]),
    .test_scan_out  (reproj_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------

  assign test_scan_out = {{OWN_CHAINS{1'b0}}, reproj_scan_out, slice_scan_out[3], slice_scan_out[2],
                          slice_scan_out[1], slice_scan_out[0]};

endmodule

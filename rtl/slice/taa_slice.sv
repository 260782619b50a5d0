// ===========================================================================
// taa_slice.sv : resolve slice partition
// ===========================================================================

module taa_slice #(
  localparam int SCAN_CHAINS = 13
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        col_valid,
  input  logic [63:0] col_data,
  input  logic        col_sof,
  output logic        col_credit,
  input  logic        cmd_valid,
  input  logic [47:0] cmd_data,
  output logic        cmd_credit,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_credit,
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_credit,
  input  logic [7:0]  cfg_alpha,
  input  logic [11:0] cfg_height,
  input  logic [15:0] cfg_rows,
  input  logic        frame_start,
  output logic        stall_fill,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [8:0]  bist_fail,
  // Scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] test_scan_out
);

  localparam int CMD_QUEUE     = 8;
  localparam int FILL_BUFFER   = 4;
  localparam int FILL_WAIT_MAX = 8;
  localparam int ROWS_AHEAD    = 6;
  localparam int RESULT_QUEUE  = 16;
  localparam int RESULT_CREDIT = 16;

  assign test_scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        rst_q;
  logic        col_valid_q;
  logic [63:0] col_data_q;
  logic        col_sof_q;
  logic [7:0]  cfg_alpha_q;
  logic [11:0] cfg_height_q;
  logic [15:0] cfg_rows_q;
  logic        frame_start_q;
  logic        bist_start_q;
  logic        colour_credit;
  logic        mbist_done;
  logic [8:0]  mbist_fail;

  always_ff @(posedge clk)
    rst_q <= rst;

  always_ff @(posedge clk) begin
    col_data_q   <= col_data;
    col_sof_q    <= col_sof;
    cfg_alpha_q  <= cfg_alpha;
    cfg_height_q <= cfg_height;
    cfg_rows_q   <= cfg_rows;
  end

  always_ff @(posedge clk)
    if (rst_q) begin
      col_valid_q   <= 1'b0;
      frame_start_q <= 1'b0;
      bist_start_q  <= 1'b0;
      col_credit    <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= '0;
    end else begin
      col_valid_q   <= col_valid;
      frame_start_q <= frame_start;
      bist_start_q  <= bist_start;
      col_credit    <= colour_credit;
      bist_done     <= mbist_done;
      bist_fail     <= mbist_fail;
    end

  // ---------------------------------------------------------------------------
  // March test
  // ---------------------------------------------------------------------------

  logic       bist_running;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic [1:0] bist_pattern;
  logic       bist_check;
  logic       bist_clear;
  logic [8:0] macro_fail;

  // Fail bit k is history bank k, bit 8 the colour macro
  taa_mbist #(
    .MACROS (9)
  ) u_mbist (
    .clk          (clk),
    .rst          (rst_q),
    .start        (bist_start_q),
    .running      (bist_running),
    .done         (mbist_done),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .macro_fail   (macro_fail),
    .fail         (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  logic            issue_go;
  logic            issue_valid;
  logic            issue_eye;
  logic            issue_own_valid;
  logic            issue_cross_valid;
  logic [2:0]      issue_fx;
  logic [2:0]      issue_fy;
  logic            issue_frame_start;
  logic            issue_new_row;
  logic [3:0]      issue_slot;
  logic [2:0]      issue_row_even;
  logic [1:0][6:0] issue_column;
  logic [1:0][4:0] issue_word_even;
  logic [1:0][1:0] issue_use;

  taa_slice_cmd_queue #(
    .DEPTH (CMD_QUEUE)
  ) u_cmd_queue (
    .clk               (clk),
    .rst               (rst_q),
    .test_scan_en      (test_scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_credit        (cmd_credit),
    .issue_go          (issue_go),
    .issue_valid       (issue_valid),
    .issue_eye         (issue_eye),
    .issue_own_valid   (issue_own_valid),
    .issue_cross_valid (issue_cross_valid),
    .issue_fx          (issue_fx),
    .issue_fy          (issue_fy),
    .issue_frame_start (issue_frame_start),
    .issue_new_row     (issue_new_row),
    .issue_slot        (issue_slot),
    .issue_row_even    (issue_row_even),
    .issue_column      (issue_column),
    .issue_word_even   (issue_word_even),
    .issue_use         (issue_use)
  );

  // ---------------------------------------------------------------------------
  // Fill writer
  // ---------------------------------------------------------------------------

  logic [7:0]       bank_read;
  logic [7:0]       fill_held;
  logic [7:0][7:0]  fill_address;
  logic [7:0][63:0] fill_wdata;
  logic             fill_urgent;
  logic [15:0]      rows_filled;

  taa_slice_fill_writer #(
    .DEPTH    (FILL_BUFFER),
    .WAIT_MAX (FILL_WAIT_MAX)
  ) u_fill_writer (
    .clk          (clk),
    .rst          (rst_q),
    .test_scan_en (test_scan_en),
    .frame_start  (frame_start_q),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .bank_read    (bank_read),
    .bank_held    (fill_held),
    .bank_address (fill_address),
    .bank_data    (fill_wdata),
    .urgent       (fill_urgent),
    .rows_filled  (rows_filled)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [3:0]      rec_count;
  logic            rec_pop;
  logic            result_sent;
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][7:0] bank_address;

  taa_slice_issue #(
    .ROWS_AHEAD   (ROWS_AHEAD),
    .RESULT_DEPTH (RESULT_QUEUE)
  ) u_issue (
    .clk               (clk),
    .rst               (rst_q),
    .frame_start       (frame_start_q),
    .cfg_rows          (cfg_rows_q),
    .issue_valid       (issue_valid),
    .issue_frame_start (issue_frame_start),
    .issue_new_row     (issue_new_row),
    .issue_row_odd     (issue_slot[3:1]),
    .issue_row_even    (issue_row_even),
    .issue_column      (issue_column),
    .issue_word_even   (issue_word_even),
    .issue_use         (issue_use),
    .issue_go          (issue_go),
    .rows_filled       (rows_filled),
    .rec_count         (rec_count),
    .rec_pop           (rec_pop),
    .result_sent       (result_sent),
    .fill_urgent       (fill_urgent),
    .fill_held         (fill_held),
    .fill_address      (fill_address),
    .bank_read         (bank_read),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_address      (bank_address),
    .stall_fill        (stall_fill)
  );

  // ---------------------------------------------------------------------------
  // History banks
  // ---------------------------------------------------------------------------

  logic [7:0][63:0] bank_rdata;

  taa_slice_history u_history (
    .clk          (clk),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_address (bank_address),
    .bank_wdata   (fill_wdata),
    .bank_rdata   (bank_rdata),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[7:0])
  );

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  logic         tap_valid;
  logic         own_valid;
  logic         cross_valid;
  logic [2:0]   fx;
  logic [2:0]   fy;
  logic [127:0] own_taps;
  logic [127:0] cross_taps;

  taa_slice_read_select u_read_select (
    .clk               (clk),
    .rst               (rst_q),
    .test_scan_en      (test_scan_en),
    .issue_go          (issue_go),
    .issue_eye         (issue_eye),
    .issue_own_valid   (issue_own_valid),
    .issue_cross_valid (issue_cross_valid),
    .issue_fx          (issue_fx),
    .issue_fy          (issue_fy),
    .issue_slot_odd    (issue_slot[0]),
    .issue_column_low  ({issue_column[1][1:0], issue_column[0][1:0]}),
    .bank_rdata        (bank_rdata),
    .tap_valid         (tap_valid),
    .own_valid         (own_valid),
    .cross_valid       (cross_valid),
    .fx                (fx),
    .fy                (fy),
    .own_taps          (own_taps),
    .cross_taps        (cross_taps)
  );

  // ---------------------------------------------------------------------------
  // Colour and resolve
  // ---------------------------------------------------------------------------

  logic [159:0] rec_data;
  logic         resolve_valid;
  logic [31:0]  resolve_data;

  taa_slice_colour u_colour (
    .clk          (clk),
    .rst          (rst_q),
    .cfg_height   (cfg_height_q),
    .col_valid    (col_valid_q),
    .col_data     (col_data_q),
    .col_sof      (col_sof_q),
    .col_credit   (colour_credit),
    .rec_count    (rec_count),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[8])
  );

  taa_slice_resolve u_resolve (
    .clk          (clk),
    .rst          (rst_q),
    .cfg_alpha    (cfg_alpha_q),
    .tap_valid    (tap_valid),
    .own_valid    (own_valid),
    .cross_valid  (cross_valid),
    .fx           (fx),
    .fy           (fy),
    .own_taps     (own_taps),
    .cross_taps   (cross_taps),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop),
    .result_valid (resolve_valid),
    .result_data  (resolve_data)
  );

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------

  taa_slice_result_queue #(
    .DEPTH   (RESULT_QUEUE),
    .CREDITS (RESULT_CREDIT)
  ) u_result_queue (
    .clk           (clk),
    .rst           (rst_q),
    .test_scan_en  (test_scan_en),
    .push          (resolve_valid),
    .push_data     (resolve_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .sent          (result_sent)
  );

endmodule

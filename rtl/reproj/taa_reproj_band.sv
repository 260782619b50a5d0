// ===========================================================================
// taa_reproj_band.sv : reprojection of one band, both eyes
// ===========================================================================

module taa_reproj_band #(
  parameter int BAND       = 0,
  // Depth-motion transfers the intake holds
  parameter int DM_ENTRIES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_scan_en,

  // Depth-motion lane, after the port registers
  input  logic              dm_valid,
  input  logic [63:0]       dm_data,
  input  logic              dm_sof,
  output logic              dm_credit,

  // Command link, cmd_credit after its port register
  output logic              cmd_valid,
  output logic [47:0]       cmd_data,
  input  logic              cmd_credit,

  // Configuration
  input  logic [11:0]       height_max,
  input  logic [11:0]       height_max_less,
  input  logic [3:0]        stripe_max,
  input  logic [17:1][16:0] threshold,
  input  logic              threshold_ready,
  input  logic [15:0]       depth_tol,
  input  logic              history_en,

  // Row store collars, left and right eye
  output logic [1:0]        ram_ce,
  output logic [1:0]        ram_we,
  output logic [1:0][7:0]   ram_addr,
  output logic [1:0][127:0] ram_wdata,
  input  logic [1:0][127:0] ram_rdata
);

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  // Intake
  logic              restart;
  logic              row_written;
  logic [4:0]        write_word;
  logic              store_write;
  logic [7:0]        store_addr;
  logic [1:0][127:0] store_data;

  // Sequencer
  logic         ring_full;
  logic         last_group;
  logic         active;
  logic         has_next;
  logic         row_top;
  logic         row_bottom;
  logic         next_bottom;
  logic [2:0]   row_slot;
  logic [2:0]   lead;
  logic         issue;
  logic         issue_eye;
  logic [6:0]   issue_x;
  logic [11:0]  issue_y;
  logic [3:0]   issue_slot_base;
  logic         issue_frame_start;
  logic         left_edge;
  logic         right_edge;
  logic         advance_word;
  logic         advance_row;
  logic [1:0]   pop;

  // Producers and row store ports
  logic [1:0]          dilate_request;
  logic [1:0][7:0]     dilate_addr;
  logic [1:0]          dilate_grant;
  logic [1:0]          window_request;
  logic [1:0][7:0]     window_addr;
  logic [1:0]          window_urgent;
  logic [1:0]          window_grant;
  logic [1:0][127:0]   read_data;
  logic [1:0]          motion_ready;
  logic [1:0][15:0]    motion;
  logic [1:0]          window_ready;
  logic [1:0][3:0]     window_head;
  logic [1:0]          partner_read;
  logic [1:0][15:0]    read_depth;
  logic                port_conflict;

  // Command pipeline
  logic [2:0]   stage_valid;
  logic [2:0]   load;
  logic         stall;
  logic         sender_ready;
  logic [1:0]   release_word_stage;
  logic [1:0]   release_row_stage;
  logic         release_word;
  logic         release_row;
  logic         eye_b;
  logic [6:0]   x_b;
  logic         left_edge_b;
  logic         right_edge_b;
  logic [4:0]   disparity_b;
  logic         disparity_ok_b;
  logic [39:0]  partner_select;
  logic         cross_check;
  logic [47:0]  command;

  // ---------------------------------------------------------------------------
  // Intake and sequencer
  // ---------------------------------------------------------------------------

  taa_reproj_intake #(
    .ENTRIES (DM_ENTRIES)
  ) u_intake (
    .clk          (clk),
    .rst          (rst),
    .test_scan_en (test_scan_en),
    .dm_valid     (dm_valid),
    .dm_data      (dm_data),
    .dm_sof       (dm_sof),
    .dm_credit    (dm_credit),
    .height_max   (height_max),
    .stripe_max   (stripe_max),
    .restart      (restart),
    .ring_full    (ring_full),
    .hold         (|(window_request & window_urgent)),
    .row_written  (row_written),
    .write_word   (write_word),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_left   (store_data[LEFT]),
    .store_right  (store_data[RIGHT])
  );

  taa_reproj_sequencer #(
    .BAND (BAND)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .height_max_less    (height_max_less),
    .stripe_max         (stripe_max),
    .restart            (restart),
    .row_written        (row_written),
    .window_ready_left  (window_ready[LEFT]),
    .window_ready_right (window_ready[RIGHT]),
    .motion_ready_left  (motion_ready[LEFT]),
    .motion_ready_right (motion_ready[RIGHT]),
    .stall              (stall || !threshold_ready || port_conflict),
    .active             (active),
    .has_next           (has_next),
    .row_top            (row_top),
    .row_bottom         (row_bottom),
    .next_bottom        (next_bottom),
    .row_slot           (row_slot),
    .lead               (lead),
    .ring_full          (ring_full),
    .last_group         (last_group),
    .issue              (issue),
    .issue_eye          (issue_eye),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_slot_base    (issue_slot_base),
    .issue_frame_start  (issue_frame_start),
    .left_edge          (left_edge),
    .right_edge         (right_edge),
    .advance_word       (advance_word),
    .advance_row        (advance_row),
    .pop_left           (pop[LEFT]),
    .pop_right          (pop[RIGHT])
  );

  // ---------------------------------------------------------------------------
  // Eyes
  // ---------------------------------------------------------------------------

  // The left window holds lane words 4 to 31 (columns x to x+16 for the
  // right eye's partners), the right window lane words 0 to 27 (columns
  // x-16 to x for the left eye's partners).
  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    localparam int FIRST_WORD = (eye == LEFT) ? 4 : 0;
    localparam int OWN_WORD   = (eye == LEFT) ? 0 : 4;

    taa_reproj_store_port u_port (
      .clk            (clk),
      .rst            (rst),
      .test_scan_en   (test_scan_en),
      .write          (store_write),
      .write_addr     (store_addr),
      .write_data     (store_data[eye]),
      .dilate_request (dilate_request[eye]),
      .dilate_addr    (dilate_addr[eye]),
      .dilate_grant   (dilate_grant[eye]),
      .window_request (window_request[eye]),
      .window_addr    (window_addr[eye]),
      .window_urgent  (window_urgent[eye]),
      .window_grant   (window_grant[eye]),
      .ram_ce         (ram_ce[eye]),
      .ram_we         (ram_we[eye]),
      .ram_addr       (ram_addr[eye]),
      .ram_wdata      (ram_wdata[eye]),
      .ram_rdata      (ram_rdata[eye]),
      .read_data      (read_data[eye])
    );

    taa_reproj_dilate u_dilate (
      .clk           (clk),
      .rst           (rst),
      .test_scan_en  (test_scan_en),
      .restart       (restart),
      .active        (active),
      .has_next      (has_next),
      .row_top       (row_top),
      .row_bottom    (row_bottom),
      .next_bottom   (next_bottom),
      .row_switch    (advance_row),
      .row_slot      (row_slot),
      .lead          (lead),
      .write_word    (write_word),
      .request       (dilate_request[eye]),
      .addr          (dilate_addr[eye]),
      .grant         (dilate_grant[eye]),
      .read_data     (read_data[eye]),
      .ready         (motion_ready[eye]),
      .pop           (pop[eye]),
      .column        (issue_x[1:0]),
      .motion        (motion[eye])
    );

    taa_reproj_window #(
      .FIRST_WORD (FIRST_WORD),
      .OWN_WORD   (OWN_WORD)
    ) u_window (
      .clk            (clk),
      .rst            (rst),
      .test_scan_en   (test_scan_en),
      .restart        (restart),
      .active         (active),
      .has_next       (has_next),
      .row_slot       (row_slot),
      .lead           (lead),
      .write_word     (write_word),
      .last_group     (last_group),
      .request        (window_request[eye]),
      .addr           (window_addr[eye]),
      .urgent         (window_urgent[eye]),
      .grant          (window_grant[eye]),
      .ram_rdata      (ram_rdata[eye]),
      .ready          (window_ready[eye]),
      .advance_word   (advance_word),
      .advance_row    (advance_row),
      .release_word   (release_word),
      .release_row    (release_row),
      .head           (window_head[eye]),
      .partner_read   (partner_read[eye]),
      .own_column     (issue_x[1:0]),
      .partner_select (partner_select),
      .read_depth     (read_depth[eye])
    );
  end

  // ---------------------------------------------------------------------------
  // Command pipeline control
  // ---------------------------------------------------------------------------

  // Credits are spent at the link register, so the whole pipeline holds
  // while its last stage waits for one.
  assign stall   = stage_valid[2] && !sender_ready;
  assign load[0] = issue;
  assign load[1] = !stall && stage_valid[0];
  assign load[2] = !stall && stage_valid[1];

  // A window's port reads the partner of the command in stage B, from the
  // other eye's window, or else the own depth of the issuing command. With
  // eyes alternating at full rate the two always use different windows.
  // After a gap, an issue that would share the port waits a cycle.
  assign partner_read[LEFT]  = stage_valid[1] && eye_b;
  assign partner_read[RIGHT] = stage_valid[1] && !eye_b;
  assign port_conflict       = stage_valid[1] && (eye_b != issue_eye);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage_valid <= 3'd0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  // Window entries are released once their partner reads are done.
  always_ff @(posedge clk) begin
    if (load[0]) begin
      release_word_stage[0] <= advance_word;
      release_row_stage[0]  <= advance_row;
    end
    if (load[1]) begin
      release_word_stage[1] <= release_word_stage[0];
      release_row_stage[1]  <= release_row_stage[0];
    end
  end

  assign release_word = load[2] && release_word_stage[1];
  assign release_row  = load[2] && release_row_stage[1];

  // ---------------------------------------------------------------------------
  // Command pipeline
  // ---------------------------------------------------------------------------

  taa_reproj_disparity u_disparity (
    .clk                (clk),
    .test_scan_en       (test_scan_en),
    .load               (load),
    .threshold          (threshold),
    .depth_tol          (depth_tol),
    .issue_depth        (issue_eye ? read_depth[RIGHT] : read_depth[LEFT]),
    .issue_partner_base (issue_eye ? window_head[LEFT] : window_head[RIGHT]),
    .eye_b              (eye_b),
    .x_b                (x_b),
    .left_edge_b        (left_edge_b),
    .right_edge_b       (right_edge_b),
    .disparity_b        (disparity_b),
    .disparity_ok_b     (disparity_ok_b),
    .partner_select     (partner_select),
    .partner_depth      (eye_b ? read_depth[LEFT] : read_depth[RIGHT]),
    .cross_check        (cross_check)
  );

  taa_reproj_format u_format (
    .clk               (clk),
    .test_scan_en      (test_scan_en),
    .load              (load),
    .history_en        (history_en),
    .height_max        (height_max),
    .issue_eye         (issue_eye),
    .issue_x           (issue_x),
    .issue_y           (issue_y),
    .issue_slot_base   (issue_slot_base),
    .issue_last_row    (row_bottom),
    .issue_frame_start (issue_frame_start),
    .issue_left_edge   (left_edge),
    .issue_right_edge  (right_edge),
    .issue_motion      (issue_eye ? motion[RIGHT] : motion[LEFT]),
    .eye_b             (eye_b),
    .x_b               (x_b),
    .left_edge_b       (left_edge_b),
    .right_edge_b      (right_edge_b),
    .disparity_b       (disparity_b),
    .disparity_ok_b    (disparity_ok_b),
    .cross_check       (cross_check),
    .command           (command)
  );

  taa_reproj_sender u_sender (
    .clk           (clk),
    .rst           (rst),
    .test_scan_en  (test_scan_en),
    .command_valid (stage_valid[2]),
    .command       (command),
    .ready         (sender_ready),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit)
  );

endmodule

// ===========================================================================
// taa_reproj_format.sv : footprints, validity and gather command fields
// ===========================================================================

module taa_reproj_format (
  input  logic        clk,
  input  logic        test_scan_en,

  // Stage loads: A at issue, then B and C
  input  logic [2:0]  load,

  // Configuration
  input  logic        history_en,
  input  logic [11:0] height_max,

  // Issue
  input  logic        issue_eye,
  input  logic [6:0]  issue_x,
  input  logic [11:0] issue_y,
  input  logic [3:0]  issue_slot_base,
  input  logic        issue_last_row,
  input  logic        issue_frame_start,
  input  logic        issue_left_edge,
  input  logic        issue_right_edge,
  input  logic [15:0] issue_motion,

  // Stage B fields for the disparity unit
  output logic        eye_b,
  output logic [6:0]  x_b,
  output logic        left_edge_b,
  output logic        right_edge_b,
  input  logic [4:0]  disparity_b,
  input  logic        disparity_ok_b,

  // Stage C
  input  logic        cross_check,
  output logic [47:0] command
);

  typedef struct packed {
    logic        eye;
    logic [6:0]  x;
    logic [11:0] y;
    logic        last_row;
    logic        frame_start;
    logic        left_edge;
    logic        right_edge;
  } position_t;

  logic [2:0]         stage_clk;

  position_t          position_a;
  logic [3:0]         slot_base_a;
  logic [15:0]        motion_a;

  position_t          position_b;
  logic [3:0]         slot_base_b;
  logic [6:0]         own_x0_b;
  logic [2:0]         fx_b;
  logic [2:0]         fy_b;
  logic signed [5:0]  dy_b;

  logic signed [10:0] hx;
  logic signed [8:0]  hy;
  logic signed [12:0] top_row;
  logic               rows_ok;
  logic               own_column_ok;
  logic signed [8:0]  cross_x0;
  logic               cross_column_ok;

  logic               eye_c;
  logic [6:0]         x_c;
  logic [11:0]        y_c;
  logic               last_row_c;
  logic               frame_start_c;
  logic               own_valid_c;
  logic [6:0]         own_x0_c;
  logic               cross_pending_c;
  logic [6:0]         cross_x0_c;
  logic [2:0]         fx_c;
  logic [2:0]         fy_c;
  logic [3:0]         slot_c;
  logic               cross_valid;
  logic               used;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (test_scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage A: issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[0]) begin
    position_a.eye         <= issue_eye;
    position_a.x           <= issue_x;
    position_a.y           <= issue_y;
    position_a.last_row    <= issue_last_row;
    position_a.frame_start <= issue_frame_start;
    position_a.left_edge   <= issue_left_edge;
    position_a.right_edge  <= issue_right_edge;
    slot_base_a            <= issue_slot_base;
    motion_a               <= issue_motion;
  end

  // ---------------------------------------------------------------------------
  // Stage B: own footprint position
  // ---------------------------------------------------------------------------

  // hx = 8(x + 16) - mx lies in 1..1016, hy = -my in -127..128.
  assign hx = $signed({1'b0, position_a.x + 7'd16, 3'd0}) - 11'(signed'(motion_a[7:0]));
  assign hy = -9'(signed'(motion_a[15:8]));

  logic unused_hx_sign;
  assign unused_hx_sign = hx[10];

  always_ff @(posedge stage_clk[1]) begin
    position_b  <= position_a;
    slot_base_b <= slot_base_a;
    own_x0_b    <= hx[9:3];
    fx_b        <= hx[2:0];
    dy_b        <= hy[8:3];
    fy_b        <= hy[2:0];
  end

  assign eye_b        = position_b.eye;
  assign x_b          = position_b.x;
  assign left_edge_b  = position_b.left_edge;
  assign right_edge_b = position_b.right_edge;

  // ---------------------------------------------------------------------------
  // Stage C: validity of both footprints
  // ---------------------------------------------------------------------------

  // Only the first band of the first stripe and the last band of the last
  // stripe can reach outside the frame, at window columns 16 and 110.
  assign top_row = $signed({1'b0, position_b.y}) + 13'(dy_b);
  assign rows_ok = (dy_b >= -6'sd6) && (dy_b <= 6'sd5) &&
                   (top_row >= 13'sd0) && (top_row < $signed({1'b0, height_max}));

  assign own_column_ok = (own_x0_b <= 7'd126) &&
                         !(position_b.left_edge && (own_x0_b < 7'd16)) &&
                         !(position_b.right_edge && (own_x0_b > 7'd110));

  assign cross_x0 = position_b.eye ? $signed({2'd0, own_x0_b}) + $signed({4'd0, disparity_b})
                                   : $signed({2'd0, own_x0_b}) - $signed({4'd0, disparity_b});

  assign cross_column_ok = (cross_x0 >= 9'sd0) && (cross_x0 <= 9'sd126) &&
                           !(position_b.left_edge && (cross_x0 < 9'sd16)) &&
                           !(position_b.right_edge && (cross_x0 > 9'sd110));

  always_ff @(posedge stage_clk[2]) begin
    eye_c           <= position_b.eye;
    x_c             <= position_b.x;
    y_c             <= position_b.y;
    last_row_c      <= position_b.last_row;
    frame_start_c   <= position_b.frame_start;
    own_valid_c     <= history_en && rows_ok && own_column_ok;
    own_x0_c        <= own_x0_b;
    cross_pending_c <= history_en && rows_ok && disparity_ok_b && cross_column_ok;
    cross_x0_c      <= cross_x0[6:0];
    fx_c            <= fx_b;
    fy_c            <= fy_b;
    slot_c          <= slot_base_b + dy_b[3:0];
  end

  // ---------------------------------------------------------------------------
  // Command word
  // ---------------------------------------------------------------------------

  assign cross_valid = cross_pending_c && cross_check;
  assign used        = own_valid_c || cross_valid;

  assign command = {frame_start_c,
                    last_row_c,
                    y_c,
                    used ? fy_c : 3'd0,
                    used ? fx_c : 3'd0,
                    used ? slot_c : 4'd0,
                    cross_valid ? cross_x0_c : 7'd0,
                    own_valid_c ? own_x0_c : 7'd0,
                    cross_valid,
                    own_valid_c,
                    x_c,
                    eye_c};

endmodule

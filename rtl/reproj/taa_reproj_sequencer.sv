// ===========================================================================
// taa_reproj_sequencer.sv : band command order and frame position
// ===========================================================================

module taa_reproj_sequencer #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst,

  // Geometry
  input  logic [11:0] height_max_less,
  input  logic [3:0]  stripe_max,

  // Frame events
  input  logic        restart,
  input  logic        row_written,

  // Readiness
  input  logic        window_ready_left,
  input  logic        window_ready_right,
  input  logic        motion_ready_left,
  input  logic        motion_ready_right,
  input  logic        stall,

  // Position
  output logic        active,
  output logic        has_next,
  output logic        row_top,
  output logic        row_bottom,
  output logic        next_bottom,
  output logic [2:0]  row_slot,
  output logic [2:0]  lead,
  output logic        ring_full,
  output logic        last_group,

  // Issue
  output logic        issue,
  output logic        issue_eye,
  output logic [6:0]  issue_x,
  output logic [11:0] issue_y,
  output logic [3:0]  issue_slot_base,
  output logic        issue_frame_start,
  output logic        left_edge,
  output logic        right_edge,
  output logic        advance_word,
  output logic        advance_row,
  output logic        pop_left,
  output logic        pop_right
);

  logic [3:0]  stripe;
  logic [3:0]  row_count;
  logic        first_stripe;
  logic        last_stripe;
  logic        row_end;
  logic        word_end;
  logic [11:0] y_next;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  assign issue = active && window_ready_left && window_ready_right && !stall &&
                 (issue_eye ? motion_ready_right : motion_ready_left);

  assign row_end      = issue_x == 7'd95;
  assign word_end     = issue_x[1:0] == 2'd3;
  assign advance_word = issue && issue_eye && word_end && !row_end;
  assign advance_row  = issue && issue_eye && row_end && has_next;
  assign pop_left     = issue && !issue_eye && word_end;
  assign pop_right    = issue && issue_eye && word_end;

  assign last_stripe     = stripe == stripe_max;
  assign has_next        = !(row_bottom && last_stripe);
  assign row_slot        = row_count[2:0];
  assign issue_slot_base = row_count;
  assign left_edge       = (BAND == 0) && first_stripe;
  assign right_edge      = (BAND == 3) && last_stripe;
  assign ring_full       = lead == 3'd7;
  assign last_group      = issue_x[6:2] == 5'd23;
  assign y_next          = row_bottom ? 12'd0 : issue_y + 12'd1;

  // ---------------------------------------------------------------------------
  // Position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active            <= 1'b0;
      issue_eye         <= 1'b0;
      issue_x           <= 7'd0;
      issue_y           <= 12'd0;
      stripe            <= 4'd0;
      row_count         <= 4'd0;
      issue_frame_start <= 1'b0;
      row_top           <= 1'b0;
      row_bottom        <= 1'b0;
      next_bottom       <= 1'b0;
      first_stripe      <= 1'b0;
    end else if (restart) begin
      active            <= 1'b1;
      issue_eye         <= 1'b0;
      issue_x           <= 7'd0;
      issue_y           <= 12'd0;
      stripe            <= 4'd0;
      row_count         <= 4'd0;
      issue_frame_start <= 1'b1;
      // A stripe has at least four rows, so rows 0 and 1 are never its last.
      // The geometry registers are not read here, because the sof can arrive
      // a cycle after the configuration changes.
      row_top           <= 1'b1;
      row_bottom        <= 1'b0;
      next_bottom       <= 1'b0;
      first_stripe      <= 1'b1;
    end else if (issue) begin
      issue_frame_start <= 1'b0;
      issue_eye         <= !issue_eye;
      if (issue_eye) begin
        if (!row_end) begin
          issue_x <= issue_x + 7'd1;
        end else if (!has_next) begin
          active <= 1'b0;
        end else begin
          issue_x     <= 7'd0;
          issue_y     <= y_next;
          row_count   <= row_count + 4'd1;
          row_top     <= row_bottom;
          row_bottom  <= next_bottom;
          next_bottom <= y_next == height_max_less;
          if (row_bottom) begin
            stripe       <= stripe + 4'd1;
            first_stripe <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring occupancy
  // ---------------------------------------------------------------------------

  // lead counts the rows that the lane has written at or past the command
  // row. The lane may write row g + lead while lead is at most 6, so rows
  // g-1 to g+6 share the eight ring slots.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      lead <= 3'd0;
    end else begin
      lead <= lead + {2'd0, row_written} - {2'd0, advance_row};
    end
  end

endmodule

// ===========================================================================
// taa_slice_issue.sv : issue cycle, bank arbitration and address select
// ===========================================================================

module taa_slice_issue #(
  parameter int ROWS_AHEAD   = 6,
  parameter int RESULT_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_start,
  input  logic [15:0]     cfg_rows,

  // Issue register
  input  logic            issue_valid,
  input  logic            issue_frame_start,
  input  logic            issue_new_row,
  input  logic [2:0]      issue_row_odd,
  input  logic [2:0]      issue_row_even,
  input  logic [1:0][6:0] issue_column,
  input  logic [1:0][4:0] issue_word_even,
  input  logic [1:0][1:0] issue_use,
  output logic            issue_go,

  // Conditions
  input  logic [15:0]     rows_filled,
  input  logic [3:0]      rec_count,
  input  logic            rec_pop,
  input  logic            result_sent,
  input  logic            fill_urgent,

  // Banks
  input  logic [7:0]      fill_held,
  input  logic [7:0][7:0] fill_address,
  output logic [7:0]      bank_read,
  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][7:0] bank_address,

  output logic            stall_fill
);

  localparam int RESERVE_BITS = $clog2(RESULT_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  logic rows_ok_same;
  logic rows_ok_next;
  logic rows_ok_first;
  logic rows_ok;
  logic [3:0] records_pending;
  logic record_ok;
  logic space_ok;
  logic issue_ready;

  assign rows_ok     = issue_frame_start ? rows_ok_first : (issue_new_row ? rows_ok_next : rows_ok_same);
  assign record_ok   = (rec_count > records_pending);
  assign issue_ready = issue_valid && rows_ok && record_ok && space_ok;
  assign issue_go    = issue_ready && !fill_urgent;

  always_ff @(posedge clk)
    if (rst)
      stall_fill <= 1'b0;
    else
      stall_fill <= issue_ready && fill_urgent;

  // ---------------------------------------------------------------------------
  // Bank arbitration and address select
  // ---------------------------------------------------------------------------

  // Bank {eye, slot parity, word-column parity}. The row part of the
  // address is slot >> 1 in odd-slot banks and (slot + 1) >> 1 in even ones,
  // the word part likewise, and both come precomputed with the command.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int EYE      = bank / 4;
    localparam bit SLOT_ODD = 1'((bank / 2) % 2);
    localparam int WORD_ODD = bank % 2;

    logic [7:0] command_address;

    assign command_address[7:5] = SLOT_ODD ? issue_row_odd : issue_row_even;
    assign command_address[4:0] = (WORD_ODD != 0) ? issue_column[EYE][6:2] : issue_word_even[EYE];

    assign bank_read[bank]    = issue_go && issue_use[EYE][WORD_ODD];
    assign bank_ce[bank]      = bank_read[bank] || fill_held[bank];
    assign bank_we[bank]      = fill_held[bank] && !bank_read[bank];
    assign bank_address[bank] = bank_read[bank] ? command_address : fill_address[bank];
  end

  // ---------------------------------------------------------------------------
  // Record look-ahead
  // ---------------------------------------------------------------------------

  // A command may issue only when the colour unit already holds its record,
  // counting the records that issued commands will take before it.
  always_ff @(posedge clk)
    if (rst)
      records_pending <= '0;
    else
      records_pending <= records_pending + 4'(issue_go) - 4'(rec_pop);

  // ---------------------------------------------------------------------------
  // Result space
  // ---------------------------------------------------------------------------

  // Results reserved from issue until they leave the result queue. Both
  // outcomes of the issue decision are prepared so that it only selects.
  logic [RESERVE_BITS-1:0] results_reserved;
  logic [RESERVE_BITS-1:0] reserved_kept;

  assign reserved_kept = results_reserved - RESERVE_BITS'(result_sent);

  always_ff @(posedge clk)
    if (rst) begin
      results_reserved <= '0;
      space_ok         <= 1'b1;
    end else begin
      results_reserved <= reserved_kept + RESERVE_BITS'(issue_go);
      space_ok         <= issue_go ? (reserved_kept < RESERVE_BITS'(RESULT_DEPTH - 1))
                                   : (reserved_kept < RESERVE_BITS'(RESULT_DEPTH));
    end

  // ---------------------------------------------------------------------------
  // Fill rows
  // ---------------------------------------------------------------------------

  // rows_needed is g + ROWS_AHEAD + 1 for the last issued command, the count
  // of filled rows that its stripe row requires. The flags for the same row,
  // the next row and the first row of a frame are registered, and use the
  // filled count of the previous cycle, which only delays an issue.
  logic [15:0] rows_needed;
  logic        rows_all;
  logic        rows_same;
  logic        rows_plus_one;
  logic        rows_plus_two;
  logic        rows_first;
  logic        rows_first_next;

  assign rows_all        = (rows_filled >= cfg_rows);
  assign rows_same       = rows_all || (rows_filled >= rows_needed);
  assign rows_plus_one   = rows_all || (rows_filled >= rows_needed + 16'd1);
  assign rows_plus_two   = rows_all || (rows_filled >= rows_needed + 16'd2);
  assign rows_first      = rows_all || (rows_filled >= 16'(ROWS_AHEAD + 1));
  assign rows_first_next = rows_all || (rows_filled >= 16'(ROWS_AHEAD + 2));

  always_ff @(posedge clk)
    if (rst || frame_start) begin
      rows_needed   <= 16'(ROWS_AHEAD + 1);
      rows_ok_same  <= 1'b0;
      rows_ok_next  <= 1'b0;
      rows_ok_first <= 1'b0;
    end else begin
      rows_ok_first <= rows_first;
      if (issue_go && issue_frame_start) begin
        rows_needed  <= 16'(ROWS_AHEAD + 1);
        rows_ok_same <= rows_first;
        rows_ok_next <= rows_first_next;
      end else if (issue_go && issue_new_row) begin
        rows_needed  <= rows_needed + 16'd1;
        rows_ok_same <= rows_plus_one;
        rows_ok_next <= rows_plus_two;
      end else begin
        rows_ok_same <= rows_same;
        rows_ok_next <= rows_plus_one;
      end
    end

endmodule

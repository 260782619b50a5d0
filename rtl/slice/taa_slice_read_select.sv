// ===========================================================================
// taa_slice_read_select.sv : bank read data to bilinear tap registers
// ===========================================================================

module taa_slice_read_select (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_scan_en,

  // Issue register
  input  logic             issue_go,
  input  logic             issue_eye,
  input  logic             issue_own_valid,
  input  logic             issue_cross_valid,
  input  logic [2:0]       issue_fx,
  input  logic [2:0]       issue_fy,
  input  logic             issue_slot_odd,
  input  logic [1:0][1:0]  issue_column_low,

  input  logic [7:0][63:0] bank_rdata,

  // Taps at edge 4
  output logic             tap_valid,
  output logic             own_valid,
  output logic             cross_valid,
  output logic [2:0]       fx,
  output logic [2:0]       fy,
  output logic [127:0]     own_taps,
  output logic [127:0]     cross_taps
);

  // ---------------------------------------------------------------------------
  // Read cycle (edge 3)
  // ---------------------------------------------------------------------------

  logic            read_valid;
  logic            read_eye;
  logic            read_own_valid;
  logic            read_cross_valid;
  logic [2:0]      read_fx;
  logic [2:0]      read_fy;
  logic            read_slot_odd;
  logic [1:0][1:0] read_column_low;

  always_ff @(posedge clk)
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= issue_go;

  always_ff @(posedge clk) begin
    read_eye         <= issue_eye;
    read_own_valid   <= issue_own_valid;
    read_cross_valid <= issue_cross_valid;
    read_fx          <= issue_fx;
    read_fy          <= issue_fy;
    read_slot_odd    <= issue_slot_odd;
    read_column_low  <= issue_column_low;
  end

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------

  // Words of one eye are indexed {slot parity, word-column parity}. The top
  // row sits in the banks of the slot's parity. An even left column takes
  // both taps of a row from one word, an odd one takes the upper pixel of
  // its own word and the lower pixel of the next word, in the other bank.
  function automatic logic [63:0] row_taps(input logic [3:0][63:0] words,
                                           input logic             slot_odd,
                                           input logic [1:0]       column_low);
    logic [63:0]      first_word;
    logic [3:0][31:0] low_half;
    logic [31:0]      second_low;
    logic [31:0]      left_tap;
    logic [31:0]      right_tap;
    first_word  = words[{slot_odd, column_low[1]}];
    low_half    = {words[3][31:0], words[2][31:0], words[1][31:0], words[0][31:0]};
    second_low  = low_half[{slot_odd, !column_low[1]}];
    left_tap    = column_low[0] ? first_word[63:32] : first_word[31:0];
    right_tap   = column_low[0] ? second_low : first_word[63:32];
    return {right_tap, left_tap};
  endfunction

  function automatic logic [127:0] footprint_taps(input logic [3:0][63:0] words,
                                                  input logic             slot_odd,
                                                  input logic [1:0]       column_low);
    logic [63:0] top_taps;
    logic [63:0] bottom_taps;
    top_taps    = row_taps(words, slot_odd, column_low);
    bottom_taps = row_taps(words, !slot_odd, column_low);
    return {bottom_taps[63:32], bottom_taps[31:0], top_taps[63:32], top_taps[31:0]};
  endfunction

  logic [127:0] left_eye_taps;
  logic [127:0] right_eye_taps;
  logic [127:0] own_selected;
  logic [127:0] cross_selected;

  assign left_eye_taps  = footprint_taps(bank_rdata[3:0], read_slot_odd, read_column_low[0]);
  assign right_eye_taps = footprint_taps(bank_rdata[7:4], read_slot_odd, read_column_low[1]);
  assign own_selected   = read_eye ? right_eye_taps : left_eye_taps;
  assign cross_selected = read_eye ? left_eye_taps : right_eye_taps;

  // ---------------------------------------------------------------------------
  // Tap registers (edge 4)
  // ---------------------------------------------------------------------------

  // A footprint's taps load only after a read of its banks, because the
  // macro output is undefined after a cycle without one.
  logic own_clk;
  logic cross_clk;

  taa_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (read_valid && read_own_valid),
    .test_enable (test_scan_en),
    .gclk        (own_clk)
  );

  taa_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (read_valid && read_cross_valid),
    .test_enable (test_scan_en),
    .gclk        (cross_clk)
  );

  always_ff @(posedge own_clk)
    own_taps <= own_selected;

  always_ff @(posedge cross_clk)
    cross_taps <= cross_selected;

  always_ff @(posedge clk)
    if (rst)
      tap_valid <= 1'b0;
    else
      tap_valid <= read_valid;

  always_ff @(posedge clk) begin
    own_valid   <= read_own_valid;
    cross_valid <= read_cross_valid;
    fx          <= read_fx;
    fy          <= read_fy;
  end

endmodule

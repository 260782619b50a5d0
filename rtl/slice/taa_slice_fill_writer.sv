// ===========================================================================
// taa_slice_fill_writer.sv : fill input buffer and bank write buffers
// ===========================================================================

module taa_slice_fill_writer #(
  parameter int DEPTH    = 4,
  parameter int WAIT_MAX = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_scan_en,
  input  logic             frame_start,

  // Fill link
  input  logic             fill_valid,
  input  logic [63:0]      fill_data,
  output logic             fill_credit,

  // Banks
  input  logic [7:0]       bank_read,
  output logic [7:0]       bank_held,
  output logic [7:0][7:0]  bank_address,
  output logic [7:0][63:0] bank_data,
  output logic             urgent,

  output logic [15:0]      rows_filled
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int AGE_BITS     = $clog2(WAIT_MAX + 1);

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic [63:0]             input_entry [DEPTH];
  logic [POINTER_BITS-1:0] input_write;
  logic [POINTER_BITS-1:0] input_read;
  logic [COUNT_BITS-1:0]   input_count;
  logic [63:0]             input_head;
  logic                    input_pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_input
    logic        entry_clk;
    logic [63:0] value;

    taa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_valid && input_write == POINTER_BITS'(entry)),
      .test_enable (test_scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= fill_data;

    assign input_entry[entry] = value;
  end

  assign input_head = input_entry[input_read];

  always_ff @(posedge clk)
    if (rst) begin
      input_write <= '0;
      input_read  <= '0;
      input_count <= '0;
      fill_credit <= 1'b0;
    end else begin
      if (fill_valid)
        input_write <= input_write + 1'b1;
      if (input_pop)
        input_read <= input_read + 1'b1;
      input_count <= input_count + COUNT_BITS'(fill_valid) - COUNT_BITS'(input_pop);
      fill_credit <= input_pop;
    end

  // ---------------------------------------------------------------------------
  // Word position
  // ---------------------------------------------------------------------------

  // Word w of a row: bits 6:4 the beat pair, bit 3 the eye, bits 2:0 the word
  // in the pair, so the word column is {w[6:4], w[2:0]}.
  logic [6:0] word;
  logic [3:0] slot;
  logic [2:0] target;
  logic [7:0] target_address;
  logic       target_space;
  logic       row_end;

  assign target         = {word[3], slot[0], word[0]};
  assign target_address = {slot[3:1], word[6:4], word[2:1]};
  assign row_end        = input_pop && (word == 7'd127);

  // Words wait while frame_start clears the position, so a word that arrives
  // with the pulse is placed as the first of the new frame.
  assign input_pop = (input_count != '0) && target_space && !frame_start;

  always_ff @(posedge clk)
    if (rst || frame_start) begin
      word <= '0;
      slot <= '0;
    end else if (input_pop) begin
      word <= word + 7'd1;
      if (row_end)
        slot <= slot + 4'd1;
    end

  // ---------------------------------------------------------------------------
  // Bank buffers
  // ---------------------------------------------------------------------------

  logic [7:0][1:0]               held_valid;
  logic [7:0][1:0][AGE_BITS-1:0] held_age;
  logic [7:0]                    head;
  logic [7:0]                    bank_write;
  logic [7:0]                    bank_full;
  logic [7:0]                    head_late;
  logic [7:0]                    tail_late;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [63:0] entry_data [2];
    logic [7:0]  entry_address [2];
    logic        push;
    logic        push_slot;

    assign push      = input_pop && (target == 3'(bank));
    assign push_slot = held_valid[bank][head[bank]] ? !head[bank] : head[bank];

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic        entry_clk;
      logic [63:0] value;
      logic [7:0]  address;

      taa_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && push_slot == 1'(index)),
        .test_enable (test_scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value   <= input_head;
        address <= target_address;
      end

      assign entry_data[index]    = value;
      assign entry_address[index] = address;
    end

    assign bank_full[bank]    = &held_valid[bank];
    assign bank_held[bank]    = held_valid[bank][head[bank]];
    assign bank_write[bank]   = bank_held[bank] && !bank_read[bank];
    assign bank_data[bank]    = entry_data[head[bank]];
    assign bank_address[bank] = entry_address[head[bank]];

    assign head_late[bank] = bank_held[bank] && (held_age[bank][head[bank]] >= AGE_BITS'(WAIT_MAX - 1));
    assign tail_late[bank] = held_valid[bank][!head[bank]] && (held_age[bank][!head[bank]] >= AGE_BITS'(WAIT_MAX - 1));

    always_ff @(posedge clk)
      if (rst) begin
        held_valid[bank] <= '0;
        head[bank]       <= 1'b0;
      end else begin
        if (bank_write[bank]) begin
          held_valid[bank][head[bank]] <= 1'b0;
          head[bank]                   <= !head[bank];
        end
        if (push)
          held_valid[bank][push_slot] <= 1'b1;
      end

    // Cycles each held word has waited, saturating at WAIT_MAX
    for (genvar index = 0; index < 2; index++) begin : g_age
      always_ff @(posedge clk)
        if (push && push_slot == 1'(index))
          held_age[bank][index] <= '0;
        else if (held_age[bank][index] != AGE_BITS'(WAIT_MAX))
          held_age[bank][index] <= held_age[bank][index] + 1'b1;
    end
  end

  assign target_space = !bank_full[target];

  // A word that has waited WAIT_MAX cycles stops the next command. The head
  // word is late only if this cycle's command reads its bank.
  always_ff @(posedge clk)
    if (rst)
      urgent <= 1'b0;
    else
      urgent <= |(head_late & bank_read) || |tail_late;

  // ---------------------------------------------------------------------------
  // Filled rows
  // ---------------------------------------------------------------------------

  // A row is filled once its last word has left the input buffer and the
  // four banks of its slot parity hold nothing more. The next row of that
  // parity is 128 words away, so one pending row is enough.
  logic       row_pending;
  logic       pending_odd;
  logic [3:0] parity_held;
  logic       row_written;

  assign parity_held = pending_odd ? {held_valid[7] != '0, held_valid[6] != '0, held_valid[3] != '0, held_valid[2] != '0}
                                   : {held_valid[5] != '0, held_valid[4] != '0, held_valid[1] != '0, held_valid[0] != '0};
  assign row_written = row_pending && (parity_held == '0);

  always_ff @(posedge clk)
    if (row_end)
      pending_odd <= slot[0];

  always_ff @(posedge clk)
    if (rst || frame_start) begin
      row_pending <= 1'b0;
      rows_filled <= '0;
    end else begin
      row_pending <= row_end || (row_pending && !row_written);
      if (row_written)
        rows_filled <= rows_filled + 16'd1;
    end

endmodule

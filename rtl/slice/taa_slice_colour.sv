// ===========================================================================
// taa_slice_colour.sv : colour row store and neighbourhood records
// ===========================================================================

module taa_slice_colour (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  cfg_height,
  input  logic         col_valid,
  input  logic [63:0]  col_data,
  input  logic         col_sof,
  output logic         col_credit,
  output logic [3:0]   rec_count,
  output logic [159:0] rec_data,
  input  logic         rec_pop,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // A colour word holds two columns of both eyes, {R c+1, L c+1, R c, L c},
  // so the 98 columns of a row fill 49 words. Row slot s of the ring of four
  // takes addresses 64 s to 64 s + 48.
  localparam int ROW_WORDS = 49;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic [64:0] input_entry [8];
  logic [2:0]  input_write;
  logic [2:0]  input_read;
  logic [3:0]  input_count;
  logic [64:0] input_head;
  logic        input_pop;

  always_ff @(posedge clk)
    if (col_valid)
      input_entry[input_write] <= {col_sof, col_data};

  always_ff @(posedge clk)
    if (rst) begin
      input_write <= '0;
      input_read  <= '0;
      input_count <= '0;
      col_credit  <= 1'b0;
    end else begin
      if (col_valid)
        input_write <= input_write + 3'd1;
      if (input_pop)
        input_read <= input_read + 3'd1;
      input_count <= input_count + 4'(col_valid) - 4'(input_pop);
      col_credit  <= input_pop;
    end

  assign input_head = input_entry[input_read];

  // ---------------------------------------------------------------------------
  // Row writer
  // ---------------------------------------------------------------------------

  // The first column of a pair waits in pair_hold, the second is written
  // together with it. A sof transfer always starts a pair.
  logic [63:0] pair_hold;
  logic        pair_held;
  logic        head_first;
  logic [5:0]  write_column;
  logic [1:0]  write_slot;
  logic [1:0]  lead;
  logic        write_request;
  logic        write_grant;
  logic        read_grant;
  logic        frame_restart;

  // Reads come first. The steps need three reads in every four cycles and a
  // row needs one write in every four, so writes take the cycles left over.
  assign head_first    = input_head[64] || !pair_held;
  assign write_request = (input_count != 4'd0) && !head_first && (lead != 2'd3);
  assign write_grant   = write_request && !read_grant;
  assign input_pop     = (input_count != 4'd0) && (head_first || write_grant);
  assign frame_restart = input_pop && input_head[64];

  always_ff @(posedge clk)
    if (input_pop && head_first)
      pair_hold <= input_head[63:0];

  always_ff @(posedge clk)
    if (rst) begin
      pair_held    <= 1'b0;
      write_column <= '0;
      write_slot   <= '0;
    end else if (frame_restart) begin
      pair_held    <= 1'b1;
      write_column <= '0;
      write_slot   <= '0;
    end else if (input_pop) begin
      pair_held <= head_first;
      if (write_grant) begin
        if (write_column == 6'(ROW_WORDS - 1)) begin
          write_column <= '0;
          write_slot   <= write_slot + 2'd1;
        end else begin
          write_column <= write_column + 6'd1;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Row reader
  // ---------------------------------------------------------------------------

  // Each word column is read from three rows (top, middle, bottom) into one
  // of three word sets. Rows outside the stripe read the edge row instead.
  logic [11:0] height_last;
  logic [11:0] read_row;
  logic [5:0]  read_column;
  logic [1:0]  read_phase;
  logic [1:0]  read_slot;
  logic        row_first;
  logic        row_last;
  logic        rows_ready;
  logic [1:0]  sets_used;
  logic        row_done;
  logic        set_released;
  logic [1:0]  fill_set;
  logic [1:0]  read_address_slot;

  always_ff @(posedge clk)
    height_last <= cfg_height - 12'd1;

  assign row_first    = (read_row == 12'd0);
  assign row_last     = (read_row == height_last);
  assign rows_ready   = row_last ? (lead != 2'd0) : (lead[1] == 1'b1);
  assign read_grant   = rows_ready && (read_phase != 2'd0 || sets_used != 2'd3);
  assign row_done     = read_grant && read_phase == 2'd2 && read_column == 6'(ROW_WORDS - 1);

  always_comb
    unique case (read_phase)
      2'd0:    read_address_slot = row_first ? read_slot : read_slot - 2'd1;
      2'd2:    read_address_slot = row_last ? read_slot : read_slot + 2'd1;
      default: read_address_slot = read_slot;
    endcase

  always_ff @(posedge clk)
    if (rst || frame_restart) begin
      read_row    <= '0;
      read_column <= '0;
      read_phase  <= '0;
      read_slot   <= '0;
    end else if (read_grant) begin
      if (read_phase == 2'd2) begin
        read_phase <= 2'd0;
        if (row_done) begin
          read_column <= '0;
          read_slot   <= read_slot + 2'd1;
          read_row    <= row_last ? 12'd0 : read_row + 12'd1;
        end else begin
          read_column <= read_column + 6'd1;
        end
      end else begin
        read_phase <= read_phase + 2'd1;
      end
    end

  // Rows written ahead of the row being read (0 to 3). A slot is reused only
  // after every read of the row that last needed it has issued.
  logic write_row_done;

  assign write_row_done = write_grant && write_column == 6'(ROW_WORDS - 1);

  always_ff @(posedge clk)
    if (rst || frame_restart)
      lead <= '0;
    else
      lead <= lead + 2'(write_row_done) - 2'(row_done);

  // ---------------------------------------------------------------------------
  // Colour macro
  // ---------------------------------------------------------------------------

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  assign ram_ce    = write_grant || read_grant;
  assign ram_we    = write_grant;
  assign ram_addr  = write_grant ? {write_slot, write_column} : {read_address_slot, read_column};
  assign ram_wdata = {input_head[63:0], pair_hold};

  taa_sram_256x128 u_colour_ram (
    .clk          (clk),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Word sets
  // ---------------------------------------------------------------------------

  // Read data is captured without a load enable and moved to its set the
  // next cycle, so nothing lies between the macro and its capture flop.
  logic [127:0] read_word;
  logic [4:0]   tag_issue;
  logic [4:0]   tag_capture;

  always_ff @(posedge clk)
    read_word <= ram_rdata;

  always_ff @(posedge clk)
    if (rst) begin
      tag_issue   <= '0;
      tag_capture <= '0;
    end else begin
      tag_issue   <= {read_grant, fill_set, read_phase};
      tag_capture <= tag_issue;
    end

  logic [127:0] set_word [3][3];
  logic [2:0]   set_ready;
  logic [2:0]   set_first;
  logic [1:0]   step_set;
  logic [1:0]   step_lane;
  logic         step_take;
  logic         advance;

  always_ff @(posedge clk)
    if (tag_capture[4])
      set_word[tag_capture[3:2]][tag_capture[1:0]] <= read_word;

  always_ff @(posedge clk)
    if (read_grant && read_phase == 2'd0)
      set_first[fill_set] <= (read_column == 6'd0);

  assign step_take    = advance && set_ready[step_set];
  assign set_released = step_take && step_lane == 2'd3;

  always_ff @(posedge clk)
    if (rst) begin
      set_ready <= '0;
      fill_set  <= '0;
      step_set  <= '0;
      step_lane <= '0;
      sets_used <= '0;
    end else begin
      if (read_grant && read_phase == 2'd2)
        fill_set <= (fill_set == 2'd2) ? 2'd0 : fill_set + 2'd1;
      if (tag_capture[4] && tag_capture[1:0] == 2'd2)
        set_ready[tag_capture[3:2]] <= 1'b1;
      if (set_released) begin
        set_ready[step_set] <= 1'b0;
        step_set            <= (step_set == 2'd2) ? 2'd0 : step_set + 2'd1;
      end
      if (step_take)
        step_lane <= step_lane + 2'd1;
      sets_used <= sets_used + 2'(read_grant && read_phase == 2'd0) - 2'(set_released);
    end

  // ---------------------------------------------------------------------------
  // Column steps
  // ---------------------------------------------------------------------------

  // Lane k of a word is step k: left then right eye of column c, then of c + 1.
  // The first word column of a row (columns -1 and 0) gives no record.
  logic [31:0]  step_pixel [3];
  logic         record_valid;
  logic [143:0] record;

  always_comb
    for (int row = 0; row < 3; row++)
      step_pixel[row] = set_word[step_set][row][32*step_lane +: 32];

  taa_neighbourhood u_neighbourhood (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .step_valid   (step_take),
    .step_record  (!set_first[step_set]),
    .top          (step_pixel[0]),
    .middle       (step_pixel[1]),
    .bottom       (step_pixel[2]),
    .record_valid (record_valid),
    .record       (record)
  );

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------

  // The step pipeline holds while the buffer is full, so the buffer stays
  // full when the resolve side is slower. A pop lets a record in during the
  // same cycle, so seven entries keep the issue rate at one a cycle. Entries
  // keep the current colour packed and it is unpacked at the head.
  localparam int RECORDS = 7;

  logic [143:0] record_entry [RECORDS];
  logic [143:0] record_head;
  logic [2:0]   record_write;
  logic [2:0]   record_read;
  logic         record_pop;

  assign record_pop = rec_pop && rec_count != 4'd0;
  assign advance    = (rec_count != 4'(RECORDS)) || record_pop;

  always_ff @(posedge clk)
    if (record_valid)
      record_entry[record_write] <= record;

  always_ff @(posedge clk)
    if (rst) begin
      record_write <= '0;
      record_read  <= '0;
      rec_count    <= '0;
    end else begin
      if (record_valid)
        record_write <= (record_write == 3'(RECORDS - 1)) ? 3'd0 : record_write + 3'd1;
      if (record_pop)
        record_read <= (record_read == 3'(RECORDS - 1)) ? 3'd0 : record_read + 3'd1;
      rec_count <= rec_count + 4'(record_valid) - 4'(record_pop);
    end

  assign record_head = record_entry[record_read];

  taa_colour_unpack u_current (
    .colour (record_head[143:112]),
    .red    (rec_data[15:0]),
    .green  (rec_data[31:16]),
    .blue   (rec_data[47:32])
  );

  assign rec_data[159:48] = record_head[111:0];

endmodule

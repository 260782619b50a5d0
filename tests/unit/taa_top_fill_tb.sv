// ===========================================================================
// taa_top_fill_tb.sv : fill engine against a clumping AXI memory
// ===========================================================================

`timescale 1ps/1ps

module taa_top_fill_tb;

  localparam logic [25:0] HIST_BASE_L = 26'h0000400;
  localparam logic [25:0] HIST_BASE_R = 26'h0010000;
  localparam int          PITCH_UNITS = 80;

  // ---------------------------------------------------------------------------
  // Clock, reset and configuration
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #444 clk = ~clk;

  logic         frame_start = 1'b0;
  logic [3:0]   cfg_stripes = 4'd0;
  logic [11:0]  cfg_height  = 12'd0;
  logic [15:0]  cfg_rows    = 16'd0;
  logic [3:0]   row_done = 4'd0;

  logic         arvalid;
  logic         arready = 1'b0;
  logic [31:0]  araddr;
  logic         rvalid  = 1'b0;
  logic         rready;
  logic [255:0] rdata   = '0;
  logic [3:0]   fill_valid;
  logic [255:0] fill_data;
  logic [3:0]   fill_credit = 4'd0;

  taa_top_fill u_fill (
    .clk             (clk),
    .route_rst       (rst),
    .pin_rst         (rst),
    .test_scan_en    (1'b0),
    .route_start     (frame_start),
    .waiting_set     ({cfg_stripes, cfg_height, HIST_BASE_L, HIST_BASE_R, 10'(PITCH_UNITS)}),
    .row_done        (row_done),
    .axi_arvalid     (arvalid),
    .axi_arready     (arready),
    .axi_araddr      (araddr),
    .axi_rvalid      (rvalid),
    .axi_rready      (rready),
    .axi_rdata       (rdata),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit)
  );

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // History pixel at a byte address
  function automatic logic [31:0] pixel(input logic [31:0] address);
    return (address * 32'h9E37_79B1) ^ 32'h5A5A_0000;
  endfunction

  function automatic logic [255:0] beat(input logic [31:0] address);
    logic [255:0] data;
    for (int p = 0; p < 8; p++) begin
      data[32*p +: 32] = pixel(address + 32'(4 * p));
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI memory: read data held back and released in clumps
  // ---------------------------------------------------------------------------

  logic [31:0] pending_reads  [$];
  int          pending_cycle  [$];
  logic [31:0] released_reads [$];
  int          clump_target = 4;
  int          held_beats   = 0;
  int          reads_seen   = 0;
  logic        beat_second  = 1'b0;
  int          gap          = 0;

  always @(posedge clk) begin
    if (!rst && arvalid && arready) begin
      int unsigned offset;
      int          column;
      int          row;
      logic        right;
      right  = (araddr >= {HIST_BASE_R, 6'd0});
      offset = araddr - {(right ? HIST_BASE_R : HIST_BASE_L), 6'd0};
      row    = offset / (PITCH_UNITS * 64);
      column = (offset % (PITCH_UNITS * 64)) / 4;
      if ((araddr[5:0] != 6'd0) || (column >= 384 * int'(cfg_stripes)) || (row >= int'(cfg_height))) begin
        $display("ERROR: read at 0x%08h outside the frame", araddr);
        errors++;
      end
      pending_reads.push_back(araddr);
      pending_cycle.push_back(cycle);
      reads_seen++;
    end
    arready <= ($urandom % 4) != 0;

    // Release everything pending once enough has gathered or the oldest
    // read has waited long enough.
    if ((pending_reads.size() != 0)
        && ((pending_reads.size() >= clump_target) || (cycle - pending_cycle[0] > 150))) begin
      while (pending_reads.size() != 0) begin
        released_reads.push_back(pending_reads.pop_front());
        void'(pending_cycle.pop_front());
      end
      clump_target = 1 + ($urandom % 24);
    end

    if (rvalid && !rready) begin
      held_beats++;
    end
    if (rvalid && rready) begin
      if (beat_second) begin
        void'(released_reads.pop_front());
      end
      beat_second = !beat_second;
    end
    if (released_reads.size() != 0) begin
      rvalid <= 1'b1;
      rdata  <= beat(released_reads[0] + (beat_second ? 32'd32 : 32'd0));
    end else begin
      rvalid <= 1'b0;
      rdata  <= {8{32'hDEAD_BEEF}};
    end
  end

  // ---------------------------------------------------------------------------
  // Slice stand-ins
  // ---------------------------------------------------------------------------

  int          words_seen [4];
  int          rows_seen  [4];
  int          held       [4];
  int          release_at [4][$];
  int          slowness   [4];
  logic [15:0] done_rows  [4];
  logic [3:0]  blocked    = 4'd0;

  function automatic logic [63:0] expected_word(input int slice, input int word_index);
    int          row;
    int          stripe;
    int          y;
    int          w;
    int          window_column;
    int          column;
    logic        right;
    logic [31:0] address;
    row           = word_index / 128;
    w             = word_index % 128;
    stripe        = row / int'(cfg_height);
    y             = row % int'(cfg_height);
    right         = w[3];
    window_column = 8 * (2 * (w / 16) + w[2]) + 2 * (w % 4);
    column        = 384 * stripe + 96 * slice - 16 + window_column;
    if ((column < 0) || (column >= 384 * int'(cfg_stripes))) begin
      return 64'd0;
    end
    address = {(right ? HIST_BASE_R : HIST_BASE_L), 6'd0} + 32'(y * PITCH_UNITS * 64) + 32'(4 * column);
    return {pixel(address + 32'd4), pixel(address)};
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic credit;
      credit = 1'b0;
      if (!rst && fill_valid[s]) begin
        int row;
        row = words_seen[s] / 128;
        if (fill_data[64*s +: 64] !== expected_word(s, words_seen[s])) begin
          if (errors < 20) begin
            $display("ERROR: slice %0d word %0d = 0x%016h, expected 0x%016h", s, words_seen[s],
                     fill_data[64*s +: 64], expected_word(s, words_seen[s]));
          end
          errors++;
        end
        if (row >= int'(done_rows[s]) + 10) begin
          $display("ERROR: slice %0d row %0d filled with %0d rows done", s, row, done_rows[s]);
          errors++;
        end
        if (row >= int'(cfg_rows)) begin
          $display("ERROR: slice %0d word beyond the frame", s);
          errors++;
        end
        words_seen[s] = words_seen[s] + 1;
        if (words_seen[s] % 128 == 0) begin
          rows_seen[s] = rows_seen[s] + 1;
        end
        held[s] = held[s] + 1;
        if (held[s] > 4) begin
          $display("ERROR: slice %0d fill buffer overrun", s);
          errors++;
        end
        release_at[s].push_back(cycle + 1 + int'($urandom % (1 + slowness[s])));
      end
      if ((release_at[s].size() != 0) && (release_at[s][0] <= cycle)) begin
        void'(release_at[s].pop_front());
        held[s] = held[s] - 1;
        credit  = 1'b1;
      end
      fill_credit[s] <= credit;

      // Results lag the fill by a few rows, one completed row per pulse
      row_done[s] <= 1'b0;
      if (frame_start) begin
        done_rows[s] <= 16'd0;
      end else if (!blocked[s] && (rows_seen[s] > int'(done_rows[s]) + 3) && (($urandom % 8) == 0)) begin
        done_rows[s] <= done_rows[s] + 16'd1;
        row_done[s]  <= 1'b1;
      end else if (!blocked[s] && (rows_seen[s] == int'(cfg_rows)) && (done_rows[s] < cfg_rows)) begin
        done_rows[s] <= done_rows[s] + 16'd1;
        row_done[s]  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic run_frame(input int stripes, input int height, input logic [3:0] hold_slices,
                           input int slow0, input int slow_rest);
    int expected_reads;
    int started;
    @(negedge clk);
    cfg_stripes = 4'(stripes);
    cfg_height  = 12'(height);
    cfg_rows    = 16'(stripes * height);
    blocked     = hold_slices;
    slowness[0] = slow0;
    for (int s = 1; s < 4; s++) slowness[s] = slow_rest;
    for (int s = 0; s < 4; s++) begin
      words_seen[s] = 0;
      rows_seen[s]  = 0;
    end
    reads_seen  = 0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    started     = cycle;

    // The held slices stop after their ten free rows while slice 0 runs on.
    if (hold_slices != 4'd0) begin
      wait ((rows_seen[0] == stripes * height) || (cycle - started > 400_000));
      repeat (2000) @(posedge clk);
      for (int s = 1; s < 4; s++) begin
        if (hold_slices[s] && (words_seen[s] != 10 * 128)) begin
          $display("ERROR: held slice %0d took %0d words, expected %0d", s, words_seen[s], 10 * 128);
          errors++;
        end
      end
      $display("slice 0 alone: %0d rows in %0d cycles", rows_seen[0], cycle - started);
      blocked = 4'd0;
    end

    wait (((rows_seen[0] == stripes * height) && (rows_seen[1] == stripes * height)
           && (rows_seen[2] == stripes * height) && (rows_seen[3] == stripes * height))
          || (cycle - started > 800_000));
    repeat (200) @(posedge clk);

    // Reads skip the pair left of the frame in slice 0 and right of it in slice 3.
    expected_reads = stripes * height * 64 - height * 4;
    for (int s = 0; s < 4; s++) begin
      if (words_seen[s] != stripes * height * 128) begin
        $display("ERROR: slice %0d got %0d fill words, expected %0d", s, words_seen[s], stripes * height * 128);
        errors++;
      end
    end
    if (reads_seen != expected_reads) begin
      $display("ERROR: %0d reads, expected %0d", reads_seen, expected_reads);
      errors++;
    end
    if ((u_fill.reserved != 7'd0) || rvalid || (released_reads.size() != 0)) begin
      $display("ERROR: reads left over at the end of the frame");
      errors++;
    end
    $display("frame of %0d stripes x %0d rows: %0d reads, %0d cycles, read data held back in %0d",
             stripes, height, reads_seen, cycle - started, held_beats);
    held_beats = 0;
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      done_rows[s]  = 16'd0;
      words_seen[s] = 0;
      rows_seen[s]  = 0;
      held[s]       = 0;
      slowness[s]   = 0;
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    run_frame(2, 12, 4'b1110, 0, 0);
    run_frame(1, 20, 4'b0000, 2, 6);
    run_frame(3, 6, 4'b0000, 0, 1);

    if (errors == 0) begin
      $display("PASS taa_top_fill_tb");
    end else begin
      $display("FAIL taa_top_fill_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

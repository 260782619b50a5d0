// ===========================================================================
// taa_slice_colour_tb.sv : colour unit records against a reference
// ===========================================================================

module taa_slice_colour_tb;

  localparam int COLUMNS   = 98;
  localparam int MAX_ROWS  = 8;
  localparam int MAX_BANDS = 2;
  localparam int POP_DELAY = 6;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [11:0]  cfg_height = 12'd5;
  logic         col_valid = 1'b0;
  logic [63:0]  col_data = '0;
  logic         col_sof = 1'b0;
  logic         col_credit;
  logic [3:0]   rec_count;
  logic [159:0] rec_data;
  logic         rec_pop = 1'b0;
  logic         bist_fail;

  taa_slice_colour dut (
    .clk          (clk),
    .rst          (rst),
    .cfg_height   (cfg_height),
    .col_valid    (col_valid),
    .col_data     (col_data),
    .col_sof      (col_sof),
    .col_credit   (col_credit),
    .rec_count    (rec_count),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop),
    .bist_sel     (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference of the neighbourhood record
  // ---------------------------------------------------------------------------

  function automatic int unpack_channel(int code, int mantissa_bits);
    int exponent;
    int mantissa;
    longint value;
    exponent = code >> mantissa_bits;
    mantissa = code & ((1 << mantissa_bits) - 1);
    if (exponent == 0)
      return 0;
    if (exponent == 31)
      return 65535;
    value = 64'((1 << mantissa_bits) + mantissa);
    if (exponent >= 7 + mantissa_bits)
      value = value << (exponent - 7 - mantissa_bits);
    else
      value = value >> (7 + mantissa_bits - exponent);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  // Colours favour the exponent ends, where unpack saturates or flushes
  function automatic logic [31:0] random_colour();
    logic [31:0] word;
    word = $urandom;
    if ($urandom_range(7) == 0)
      word[10:6] = 5'd0;
    if ($urandom_range(7) == 0)
      word[21:17] = 5'd31;
    if ($urandom_range(7) == 0)
      word[31:27] = 5'($urandom_range(30, 20));
    return word;
  endfunction

  logic [31:0] colour [MAX_BANDS][MAX_ROWS][COLUMNS][2];

  function automatic logic [159:0] expected_record(int band, int height, int x, int y, int eye);
    int rgb [3];
    int point [3];
    int low [3];
    int high [3];
    logic [31:0] word;
    logic [159:0] bits;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        int row;
        row = y + dy;
        if (row < 0)
          row = 0;
        if (row > height - 1)
          row = height - 1;
        word = colour[band][row][x + dx + 1][eye];
        rgb[0] = unpack_channel(int'(word[10:0]), 6);
        rgb[1] = unpack_channel(int'(word[21:11]), 6);
        rgb[2] = unpack_channel(int'(word[31:22]), 5);
        point[0] = rgb[0] + 2 * rgb[1] + rgb[2];
        point[1] = 2 * (rgb[0] - rgb[2]);
        point[2] = 2 * rgb[1] - rgb[0] - rgb[2];
        for (int k = 0; k < 3; k++) begin
          if ((dx == -1 && dy == -1) || point[k] < low[k])
            low[k] = point[k];
          if ((dx == -1 && dy == -1) || point[k] > high[k])
            high[k] = point[k];
        end
        if (dx == 0 && dy == 0) begin
          bits[15:0]  = 16'(rgb[0]);
          bits[31:16] = 16'(rgb[1]);
          bits[47:32] = 16'(rgb[2]);
        end
      end
    bits[65:48]   = 18'(low[0]);
    bits[83:66]   = 18'(high[0]);
    bits[102:84]  = 19'(low[1]);
    bits[121:103] = 19'(high[1]);
    bits[140:122] = 19'(low[2]);
    bits[159:141] = 19'(high[2]);
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Record consumer, modelled on the issue rule of the slice
  // ---------------------------------------------------------------------------

  // A record is claimed when the count exceeds the claims in flight and popped
  // POP_DELAY cycles later, as a command issues and reaches stage 9.
  logic [159:0]       expected_queue [$];
  logic [POP_DELAY:0] claimed = '0;
  int                 claim_percent = 100;
  int                 cycle = 0;
  int                 popped = 0;
  int                 errors = 0;
  int                 frame_popped = 0;
  int                 settled_pop = 0;
  int                 last_pop = 0;

  always @(negedge clk) begin
    int outstanding;
    claimed     = claimed << 1;
    rec_pop     = claimed[POP_DELAY];
    outstanding = $countones(claimed[POP_DELAY:1]);
    claimed[0]  = !rst && int'(rec_count) > outstanding && int'($urandom_range(99)) < claim_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && rec_count > 4'd8) begin
      $display("ERROR cycle %0d: rec_count %0d", cycle, rec_count);
      errors <= errors + 1;
    end
    if (rec_pop) begin
      if (rec_count == 4'd0 || expected_queue.size() == 0) begin
        $display("ERROR cycle %0d: pop with no record", cycle);
        errors <= errors + 1;
      end else if (rec_data !== expected_queue[0]) begin
        if (errors < 10)
          $display("ERROR cycle %0d: record %0d is %h, expected %h", cycle, popped, rec_data, expected_queue[0]);
        errors <= errors + 1;
      end
      if (frame_popped == 384)
        settled_pop <= cycle;
      last_pop     <= cycle;
      popped       <= popped + 1;
      frame_popped <= frame_popped + 1;
    end
  end

  always @(negedge clk)
    if (rec_pop && expected_queue.size() != 0)
      void'(expected_queue.pop_front());

  // ---------------------------------------------------------------------------
  // Colour sender with credits
  // ---------------------------------------------------------------------------

  int credits = 8;

  always @(posedge clk)
    if (!rst && col_credit)
      credits <= credits + 1;

  task automatic send_transfer(logic [63:0] data, logic sof, int send_percent);
    do begin
      @(negedge clk);
      col_valid = 1'b0;
      col_sof   = 1'b0;
    end while (credits == 0 || int'($urandom_range(99)) >= send_percent);
    col_valid = 1'b1;
    col_data  = data;
    col_sof   = sof;
    credits   = credits - 1;
  endtask

  task automatic run_frame(int height, int bands, int send_percent, int take_percent, real min_rate,
                           string name);
    int records;
    int start_pop;
    real rate;
    for (int band = 0; band < bands; band++)
      for (int y = 0; y < height; y++)
        for (int column = 0; column < COLUMNS; column++)
          for (int eye = 0; eye < 2; eye++)
            colour[band][y][column][eye] = random_colour();
    for (int band = 0; band < bands; band++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < 96; x++)
          for (int eye = 0; eye < 2; eye++)
            expected_queue.push_back(expected_record(band, height, x, y, eye));

    @(negedge clk);
    cfg_height    = 12'(height);
    claim_percent = take_percent;
    start_pop     = popped;
    frame_popped  = 0;
    for (int band = 0; band < bands; band++)
      for (int y = 0; y < height; y++)
        for (int column = 0; column < COLUMNS; column++)
          send_transfer({colour[band][y][column][1], colour[band][y][column][0]},
                        band == 0 && y == 0 && column == 0, send_percent);
    @(negedge clk);
    col_valid = 1'b0;
    col_sof   = 1'b0;

    // The next frame starts only when this one has drained
    records = bands * height * 192;
    for (int wait_cycles = 0; wait_cycles < 40 * records && expected_queue.size() != 0; wait_cycles++)
      @(negedge clk);
    repeat (20) @(negedge clk);
    if (expected_queue.size() != 0 || popped - start_pop != records) begin
      $display("ERROR %s: %0d of %0d records popped", name, popped - start_pop, records);
      errors++;
      expected_queue.delete();
    end
    if (credits != 8) begin
      $display("ERROR %s: %0d credits after the frame", name, credits);
      errors++;
    end
    // Rate after the first two rows, which wait for the stream
    rate = real'(records - 384) / real'(last_pop - settled_pop);
    $display("%s: %0d records, %0.3f records a cycle", name, records, rate);
    if (rate < min_rate) begin
      $display("ERROR %s: rate below %0.2f", name, min_rate);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    run_frame(5, 2, 100, 100, 0.9, "height 5, full rate");
    run_frame(5, 2, 100, 80, 0.75, "height 5, resolve at 0.8");
    run_frame(5, 2, 50, 30, 0.0, "height 5, slow resolve");
    run_frame(4, 1, 100, 70, 0.0, "height 4, one stripe");
    run_frame(7, 2, 30, 100, 0.0, "height 7, slow stream");
    run_frame(2, 2, 80, 90, 0.0, "height 2");
    if (errors == 0)
      $display("UNIT PASS taa_slice_colour: %0d records", popped);
    else
      $display("UNIT FAIL taa_slice_colour: %0d errors", errors);
    $finish;
  end

endmodule

// ===========================================================================
// taa_slice_ports_tb.sv : slice rules checked at the partition's ports
// ===========================================================================

`timescale 1ns/1ps

module taa_slice_ports_tb;

  localparam int FILL_WAIT_MAX = 8;
  localparam int ROWS_AHEAD    = 6;
  localparam int COLOUR_DEPTH  = 8;
  localparam int COMMAND_DEPTH = 8;
  localparam int FILL_DEPTH    = 4;

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        col_valid = 1'b0;
  logic [63:0] col_data = '0;
  logic        col_sof = 1'b0;
  logic        col_credit;
  logic        cmd_valid = 1'b0;
  logic [47:0] cmd_data = '0;
  logic        cmd_credit;
  logic        fill_valid = 1'b0;
  logic [63:0] fill_data = '0;
  logic        fill_credit;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_credit = 1'b0;
  logic [7:0]  cfg_alpha = 8'd64;
  logic [11:0] cfg_height = 12'd4;
  logic [15:0] cfg_rows = 16'd4;
  logic        frame_start = 1'b0;
  logic        stall_fill;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [12:0] test_scan_in = '0;
  logic [12:0] test_scan_out;

  taa_slice dut (.*);

  real period_ns = 0.888;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int    cycle = 0;
  int    watchdog = 60000;
  bit    out_of_reset = 1'b0;
  string test_name = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  // Only the first failure is printed, because $finish ends the run at the
  // end of the time step and later checks in it still run.
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, clk cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > watchdog)
      fail($sformatf("watchdog expired after %0d clk cycles", watchdog));

  // ---------------------------------------------------------------------------
  // Pixel formats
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
    value = longint'(1 << mantissa_bits) + longint'(mantissa);
    if (exponent >= 7 + mantissa_bits)
      value = value << (exponent - 7 - mantissa_bits);
    else
      value = value >> (7 + mantissa_bits - exponent);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  function automatic int pack_channel(int value, int mantissa_bits);
    int lead;
    int mantissa;
    if (value == 0)
      return 0;
    lead = 0;
    while ((value >> (lead + 1)) != 0)
      lead++;
    if (lead >= mantissa_bits)
      mantissa = (value >> (lead - mantissa_bits)) & ((1 << mantissa_bits) - 1);
    else
      mantissa = (value << (mantissa_bits - lead)) & ((1 << mantissa_bits) - 1);
    return ((lead + 7) << mantissa_bits) | mantissa;
  endfunction

  function automatic logic [31:0] repack(logic [31:0] colour);
    logic [31:0] packed_colour;
    packed_colour[10:0]  = 11'(pack_channel(unpack_channel(int'(colour[10:0]), 6), 6));
    packed_colour[21:11] = 11'(pack_channel(unpack_channel(int'(colour[21:11]), 6), 6));
    packed_colour[31:22] = 10'(pack_channel(unpack_channel(int'(colour[31:22]), 5), 5));
    return packed_colour;
  endfunction

  function automatic int unsigned mix(int unsigned seed);
    int unsigned value;
    value = seed * 32'h9e3779b1;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // Current colour. Every exponent code appears in every channel, so the
  // repacked channels put their leading one at each of the 16 positions.
  bit varied_colour;

  function automatic logic [31:0] current_pixel(int eye, int x, int g);
    int unsigned red;
    int unsigned green;
    int unsigned blue;
    if (!varied_colour)
      return {5'd16, 5'd8, 5'd16, 6'd16, 5'd16, 6'd16};
    red   = mix(32'(g) * 32'd1000003 + 32'(x + 1) * 32'd7919 + 32'(eye) * 32'd104729);
    green = mix(red);
    blue  = mix(green);
    return {5'(blue % 32), 5'(blue >> 8), 5'(green % 32), 6'(green >> 8), 5'(red % 32), 6'(red >> 8)};
  endfunction

  // ---------------------------------------------------------------------------
  // Link senders
  // ---------------------------------------------------------------------------

  logic [64:0] colour_queue[$];
  logic [47:0] command_queue[$];
  logic [63:0] fill_queue[$];

  int col_sent      = 0;
  int col_returned  = 0;
  int cmd_sent      = 0;
  int cmd_returned  = 0;
  int fill_sent     = 0;
  int fill_returned = 0;

  // Fill words are sent only while fill_sent is below fill_limit
  int fill_limit = 0;
  int fill_credit_cycle[$];

  always @(posedge clk)
    if (out_of_reset) begin
      col_returned  <= col_returned + int'(col_credit);
      cmd_returned  <= cmd_returned + int'(cmd_credit);
      fill_returned <= fill_returned + int'(fill_credit);
      if (fill_credit)
        fill_credit_cycle.push_back(cycle);
    end

  always @(negedge clk) begin
    col_valid = 1'b0;
    if (colour_queue.size() != 0 && col_sent - col_returned < COLOUR_DEPTH) begin
      {col_sof, col_data} = colour_queue.pop_front();
      col_valid = 1'b1;
      col_sent++;
    end

    cmd_valid = 1'b0;
    if (command_queue.size() != 0 && cmd_sent - cmd_returned < COMMAND_DEPTH) begin
      cmd_data  = command_queue.pop_front();
      cmd_valid = 1'b1;
      cmd_sent++;
    end

    fill_valid = 1'b0;
    if (fill_queue.size() != 0 && fill_sent < fill_limit && fill_sent - fill_returned < FILL_DEPTH) begin
      fill_data  = fill_queue.pop_front();
      fill_valid = 1'b1;
      fill_sent++;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Each command leaves its expected result, whether to compare it, and the
  // fill words that its row needs before it may issue.
  typedef struct {
    int          g;
    int          words_needed;
    bit          compare;
    logic [31:0] result;
  } expected_t;

  expected_t expected_queue[$];
  int        results_seen = 0;
  int        results_compared = 0;
  int        credits_owed = 0;

  always @(posedge clk)
    if (out_of_reset && result_valid) begin
      automatic expected_t item;
      if (expected_queue.size() == 0)
        fail("result with no command outstanding");
      item = expected_queue.pop_front();
      if (fill_sent < item.words_needed)
        fail($sformatf("result of a row %0d command with %0d fill words sent, %0d needed",
                       item.g, fill_sent, item.words_needed));
      if (item.compare) begin
        if (result_data !== item.result)
          fail($sformatf("result %0d of row %0d: got %08h expected %08h",
                         results_seen, item.g, result_data, item.result));
        results_compared++;
      end
      results_seen++;
      credits_owed++;
    end

  always @(negedge clk) begin
    result_credit = 1'b0;
    if (credits_owed > 0) begin
      result_credit = 1'b1;
      credits_owed--;
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  int height;
  int stripes;
  int rows;
  bit frame_first;

  task automatic reset_slice();
    rst = 1'b1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    out_of_reset = 1'b1;
  endtask

  task automatic start_frame(int frame_height, int frame_stripes);
    height     = frame_height;
    stripes    = frame_stripes;
    rows       = height * stripes;
    cfg_height = 12'(height);
    cfg_rows   = 16'(rows);
    repeat (2) @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_first = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic queue_colour();
    for (int g = 0; g < rows; g++)
      for (int x = -1; x <= 96; x++)
        colour_queue.push_back({g == 0 && x == -1, current_pixel(1, x, g), current_pixel(0, x, g)});
  endtask

  function automatic logic [47:0] command_word(int eye, int x, int y, bit own_valid, bit cross_valid,
                                               int own_x0, int cross_x0, int slot, int fx, int fy);
    logic [47:0] command;
    command        = '0;
    command[0]     = 1'(eye);
    command[7:1]   = 7'(x);
    command[8]     = own_valid;
    command[9]     = cross_valid;
    command[16:10] = 7'(own_x0);
    command[23:17] = 7'(cross_x0);
    command[27:24] = 4'(slot);
    command[30:28] = 3'(fx);
    command[33:31] = 3'(fy);
    command[45:34] = 12'(y);
    command[46]    = (y == height - 1);
    command[47]    = frame_first;
    return command;
  endfunction

  function automatic int words_needed(int g);
    return 128 * ((g + ROWS_AHEAD + 1 < rows) ? g + ROWS_AHEAD + 1 : rows);
  endfunction

  function automatic void queue_command(logic [47:0] command, int g, bit compare, logic [31:0] result);
    expected_t item;
    item.g            = g;
    item.words_needed = words_needed(g);
    item.compare      = compare;
    item.result       = result;
    command_queue.push_back(command);
    expected_queue.push_back(item);
    frame_first = 1'b0;
  endfunction

  // Fill word w of row g, tagged with the row and word so that a misplaced
  // word would not pass for another
  function automatic logic [63:0] fill_word(int g, int word);
    return {mix(32'(g * 128 + word) ^ 32'h5a5a5a5a), mix(32'(g * 128 + word))};
  endfunction

  task automatic queue_fill(int first_row, int last_row);
    for (int g = first_row; g <= last_row; g++)
      for (int word = 0; word < 128; word++)
        fill_queue.push_back(fill_word(g, word));
  endtask

  task automatic wait_results(int count, int limit);
    for (int waited = 0; results_seen < count; waited++) begin
      if (waited == limit)
        fail($sformatf("%0d of %0d results after %0d cycles", results_seen, count, limit));
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pack
  // ---------------------------------------------------------------------------

  // With neither footprint valid the result is the current colour repacked,
  // which holds at any alpha. Every leading-one position of every channel is
  // counted, and each must be reached.
  task automatic run_pack();
    int leads [3][16];
    int commands = 0;
    varied_colour = 1'b1;
    cfg_alpha = 8'd93;
    start_frame(4, 2);
    queue_colour();
    for (int s = 0; s < stripes; s++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < 96; x++)
          for (int eye = 0; eye < 2; eye++) begin
            automatic logic [31:0] result = repack(current_pixel(eye, x, s * height + y));
            queue_command(command_word(eye, x, y, 1'b0, 1'b0, 0, 0, 0, 0, 0), s * height + y, 1'b1, result);
            for (int channel = 0; channel < 3; channel++) begin
              automatic int code = (channel == 2) ? int'(result[31:22]) : int'(result[11 * channel +: 11]);
              automatic int mantissa_bits = (channel == 2) ? 5 : 6;
              if (code != 0)
                leads[channel][(code >> mantissa_bits) - 7]++;
            end
            commands++;
          end
    fill_limit = rows * 128;
    queue_fill(0, rows - 1);
    wait_results(commands, 20000);
    for (int channel = 0; channel < 3; channel++)
      for (int lead = 0; lead < 16; lead++)
        if (leads[channel][lead] == 0)
          fail($sformatf("no result of channel %0d has its leading one at bit %0d", channel, lead));
    $display("pack: %0d results compared, every leading-one position of R, G and B reached", results_compared);
  endtask

  // ---------------------------------------------------------------------------
  // Fill wait
  // ---------------------------------------------------------------------------

  // Every command reads all eight banks, so while commands issue a held word
  // is written only when it has waited FILL_WAIT_MAX cycles and the command
  // stalls. From row 7 on the words are sent one at a time, each once the
  // last one is written, and each stall is timed from the credit of the one
  // word held. The credit and the stall flag are both registered, so the flag
  // follows the credit by FILL_WAIT_MAX cycles at the soonest and by
  // FILL_WAIT_MAX + 2 at the latest.
  bit probing = 1'b0;
  int probe_credit = -1;
  int probe_stalls = 0;
  int probe_word = 0;
  int probe_banks [8];
  int wait_least = 1000;
  int wait_most = 0;

  function automatic int fill_bank(int g, int word);
    return 4 * ((word >> 3) & 1) + 2 * (g & 1) + (word & 1);
  endfunction

  always @(posedge clk)
    if (stall_fill && probing) begin
      if (probe_credit < 0)
        fail("fill stall with no fill word held");
      if (cycle - probe_credit < FILL_WAIT_MAX)
        fail($sformatf("fill stall %0d cycles after the credit of the only held word (row %0d word %0d)",
                       cycle - probe_credit, probe_word / 128, probe_word % 128));
      if (cycle - probe_credit > FILL_WAIT_MAX + 2)
        fail($sformatf("fill stall %0d cycles after the credit of the only held word, past its wait (row %0d word %0d)",
                       cycle - probe_credit, probe_word / 128, probe_word % 128));
      probe_stalls++;
      if (cycle - probe_credit < wait_least)
        wait_least = cycle - probe_credit;
      if (cycle - probe_credit > wait_most)
        wait_most = cycle - probe_credit;
      probe_banks[fill_bank(probe_word / 128, probe_word % 128)]++;
      probe_credit = -1;
    end

  task automatic run_fill_wait();
    int commands = 0;
    start_frame(12, 1);
    queue_colour();
    for (int y = 0; y < height; y++)
      for (int x = 0; x < 96; x++)
        for (int eye = 0; eye < 2; eye++) begin
          automatic int low  = (y >= 6) ? -6 : -y;
          automatic int high = (height - 2 - y < 5) ? height - 2 - y : 5;
          automatic int dy   = low + int'($urandom_range(high - low));
          automatic int own_x0   = 2 * int'($urandom_range(62)) + 1;
          automatic int cross_x0 = 2 * int'($urandom_range(62)) + 1;
          queue_command(command_word(eye, x, y, 1'b1, 1'b1, own_x0, cross_x0, (y + dy) % 16,
                                     int'($urandom_range(7)), int'($urandom_range(7))),
                        y, 1'b0, '0);
          commands++;
        end

    // Rows 0 to 6 at full rate, before any command may issue
    queue_fill(0, rows - 1);
    fill_limit = (ROWS_AHEAD + 1) * 128;
    wait (fill_sent == fill_limit);
    wait (fill_returned == fill_limit);

    probing = 1'b1;
    for (int word = fill_limit; word < rows * 128; word++) begin
      probe_word = word;
      fill_limit = word + 1;
      wait (fill_returned == word + 1);
      @(negedge clk);
      probe_credit = fill_credit_cycle[word];
      for (int waited = 0; probe_credit >= 0 && waited < FILL_WAIT_MAX + 4; waited++)
        @(posedge clk);
      @(negedge clk);
      probe_credit = -1;
    end
    wait_results(commands, 20000);
    probing = 1'b0;

    $display("fill_wait: %0d fill stalls timed, %0d to %0d cycles after the credit", probe_stalls, wait_least, wait_most);
    for (int bank = 0; bank < 8; bank++)
      $display("fill_wait: bank %0d, %0d stalls", bank, probe_banks[bank]);
    for (int bank = 0; bank < 8; bank++)
      if (probe_banks[bank] < 2)
        fail($sformatf("bank %0d: %0d fill stalls timed, too few to show the wait bound", bank, probe_banks[bank]));
  endtask

  // ---------------------------------------------------------------------------
  // First row
  // ---------------------------------------------------------------------------

  // The frame's first command is followed at once by a command of row 1,
  // whose bottom taps lie in row 7. Reprojection always sends a full row
  // between the two, so only a slice-level stream reaches this case. Row 7
  // is held back for 300 cycles, and the row check on every result fails
  // if the second command issues before it.
  task automatic run_first_row();
    start_frame(8, 1);
    queue_colour();
    queue_command(command_word(0, 0, 0, 1'b0, 1'b0, 0, 0, 0, 0, 0), 0, 1'b0, '0);
    queue_command(command_word(0, 0, 1, 1'b1, 1'b0, 17, 0, 6, 0, 7), 1, 1'b0, '0);
    queue_fill(0, rows - 1);
    fill_limit = (ROWS_AHEAD + 1) * 128;
    wait_results(1, 4000);
    repeat (300) @(posedge clk);
    fill_limit = rows * 128;
    wait_results(2, 2000);
    $display("first_row: the row 1 command waited for row 7");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    void'($value$plusargs("watchdog=%d", watchdog));
    reset_slice();
    case (test_name)
      "pack":      run_pack();
      "fill_wait": run_fill_wait();
      "first_row": run_first_row();
      default:     fail("unknown test");
    endcase
    repeat (20) @(posedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d commands without a result", expected_queue.size()));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

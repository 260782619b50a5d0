// ===========================================================================
// taa_mbist_tb.sv : unit testbench of the March controller and collars
// ===========================================================================

module taa_mbist_tb;

  localparam int HALF_PERIOD  = 444;
  localparam int MARCH_OPS    = 2 * 10 * 256;
  localparam int MARCH_CYCLES = MARCH_OPS + 3;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic         rst;
  logic         start;
  logic         running;
  logic         done;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_check;
  logic         bist_clear;
  logic [1:0]   macro_fail;
  logic [1:0]   fail;

  logic         narrow_ce;
  logic         narrow_we;
  logic [7:0]   narrow_addr;
  logic [63:0]  narrow_wdata;
  logic [63:0]  narrow_rdata;
  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;

  logic [1:0]   expected_fail;
  string        corrupt;
  int           errors = 0;

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  taa_mbist #(
    .MACROS (2)
  ) u_mbist (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .running      (running),
    .done         (done),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .macro_fail   (macro_fail),
    .fail         (fail)
  );

  taa_sram_256x64 u_narrow_ram (
    .clk          (clk),
    .ce           (narrow_ce),
    .we           (narrow_we),
    .addr         (narrow_addr),
    .wdata        (narrow_wdata),
    .rdata        (narrow_rdata),
    .bist_sel     (running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[0])
  );

  taa_sram_256x128 u_wide_ram (
    .clk          (clk),
    .ce           (wide_ce),
    .we           (wide_we),
    .addr         (wide_addr),
    .wdata        (wide_wdata),
    .rdata        (wide_rdata),
    .bist_sel     (running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic expect_true(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Functional port
  // ---------------------------------------------------------------------------

  // Both collars get the same 64-bit word (doubled on the wide one), with bit
  // 0 forced high where the model is told to hold it stuck.
  function automatic logic [63:0] narrow_seen(input logic [63:0] word);
    return word | {63'd0, expected_fail[0]};
  endfunction

  function automatic logic [127:0] wide_seen(input logic [63:0] word);
    return {word, word} | {127'd0, expected_fail[1]};
  endfunction

  task automatic port_access(input logic enable, input logic write, input logic [7:0] addr, input logic [63:0] word);
    narrow_ce    = enable;
    narrow_we    = write;
    narrow_addr  = addr;
    narrow_wdata = word;
    wide_ce      = enable;
    wide_we      = write;
    wide_addr    = addr;
    wide_wdata   = {word, word};
    @(negedge clk);
  endtask

  task automatic check_read(input logic [63:0] word, input string message);
    expect_true(narrow_rdata === narrow_seen(word), {"narrow collar ", message});
    expect_true(wide_rdata === wide_seen(word), {"wide collar ", message});
  endtask

  task automatic functional_check(input logic [63:0] seed);
    port_access(1'b1, 1'b1, 8'h12, seed);
    port_access(1'b1, 1'b1, 8'h13, ~seed);
    port_access(1'b1, 1'b0, 8'h12, 64'd0);
    check_read(seed, "read of address 0x12");
    port_access(1'b1, 1'b1, 8'h12, seed ^ 64'h00ff_00ff_00ff_00ff);
    check_read(seed, "read during write returns the old word");
    port_access(1'b1, 1'b0, 8'h13, 64'd0);
    check_read(~seed, "read of address 0x13");
    port_access(1'b1, 1'b0, 8'h12, 64'd0);
    check_read(seed ^ 64'h00ff_00ff_00ff_00ff, "read after overwrite");
    port_access(1'b0, 1'b0, 8'h00, 64'd0);
  endtask

  // ---------------------------------------------------------------------------
  // March run
  // ---------------------------------------------------------------------------

  // The expected bus is rebuilt from the algorithm one operation per cycle
  // and compared at every falling edge.
  task automatic run_march(input string label);
    int  cycles;
    int  steps;
    int  address;
    bit  down;
    bit  write;
    bit  value;

    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    expect_true(running && !done, "running and not done after start");
    expect_true(bist_clear, "sticky flags cleared at start");

    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        steps = (element == 0 || element == 5) ? 1 : 2;
        down  = (element == 3 || element == 4);
        for (int index = 0; index < 256; index++) begin
          address = down ? 255 - index : index;
          for (int step = 0; step < steps; step++) begin
            write = (element == 0) || (step == 1);
            value = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
            expect_true(running && bist_ce, "operation issued while running");
            expect_true(bist_we === write, $sformatf("bist_we, background %0d element %0d address %0d", background, element, address));
            expect_true(bist_check === !write, "bist_check on reads only");
            expect_true(bist_addr === 8'(address), $sformatf("bist_addr, background %0d element %0d address %0d", background, element, address));
            expect_true(bist_pattern === {1'(background), value}, $sformatf("bist_pattern, background %0d element %0d address %0d", background, element, address));
            if (cycles == 4) begin
              expect_true(fail === 2'b00, "fail flags cleared by start");
            end
            start = (cycles == 1000);
            @(negedge clk);
            cycles++;
          end
        end
      end
    end

    start = 1'b0;
    while (!done && cycles < MARCH_CYCLES + 100) begin
      expect_true(running && !bist_ce, "macros idle while the last compare drains");
      @(negedge clk);
      cycles++;
    end

    $display("%s: March cycles %0d (expected %0d), fail flags %b (expected %b)", label, cycles, MARCH_CYCLES, fail, expected_fail);
    expect_true(cycles == MARCH_CYCLES, "March cycle count");
    expect_true(done && !running, "done held and running low at the end");
    expect_true(fail === expected_fail, "fail flags");

    repeat (4) begin
      @(negedge clk);
      expect_true(done && !running && !bist_ce, "done held after the run");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    expected_fail = 2'b00;
    if ($value$plusargs("corrupt=%s", corrupt)) begin
      expected_fail[0] = contains($sformatf("%m.u_narrow_ram.u_macro"), corrupt);
      expected_fail[1] = contains($sformatf("%m.u_wide_ram.u_macro"), corrupt);
    end

    rst   = 1'b1;
    start = 1'b0;
    port_access(1'b0, 1'b0, 8'h00, 64'd0);
    repeat (16) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);

    expect_true(!running && !done && !bist_ce, "controller idle after reset");
    expect_true(fail === 2'b00, "fail flags clear after reset");

    functional_check(64'h0123_4567_89ab_cdef);
    run_march("first run");
    functional_check(64'hfedc_ba98_7654_3210);
    run_march("second run");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

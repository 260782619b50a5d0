// =============================================================================
// taa_tb_axi_memory.sv : AXI4 slave memory model for the system testbench
// =============================================================================

// Bench processes drive on one clock edge and sample on the other, so
// blocking assignments in clocked processes are intended. Declarations carry
// their start values because gate-level runs fill the rest at random.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module taa_tb_axi_memory #(
  parameter int WORDS = 16384
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int read_latency = 200;
  int gap_pct      = 12;
  int b_delay_max  = 24;
  bit clump        = 1'b0;
  int clump_beats  = 8;
  int clump_wait   = 64;
  int hold_cycles  = 0;

  initial begin
    if (!$value$plusargs("read_latency=%d", read_latency)) read_latency = 200;
    if (!$value$plusargs("axi_gap_pct=%d", gap_pct)) gap_pct = 12;
    if ($test$plusargs("clump")) clump = 1'b1;
    if (!$value$plusargs("axi_hold=%d", hold_cycles)) hold_cycles = 0;
  end

  // ---------------------------------------------------------------------------
  // Images
  // ---------------------------------------------------------------------------

  logic [255:0] mem      [WORDS];
  logic [255:0] init     [WORDS];
  logic [255:0] expected [WORDS];
  logic [3:0]   check    [WORDS];
  int           words = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: AXI: %s", reason);
    $finish;
    forever #1000;
  endtask

  task automatic load(input string folder, input int count);
    if (count > WORDS || count <= 0) fail($sformatf("%0d memory words do not fit the model (%0d)", count, WORDS));
    words = count;
    $readmemh({folder, "/mem_init.hex"}, init, 0, count - 1);
    $readmemh({folder, "/mem_expect.hex"}, expected, 0, count - 1);
    $readmemh({folder, "/check.hex"}, check, 0, count - 1);
    for (int i = 0; i < count; i++) mem[i] = init[i];
  endtask

  // ---------------------------------------------------------------------------
  // Address regions
  // ---------------------------------------------------------------------------

  // Rows of a frame buffer: base + y * pitch, row_bytes long, y below rows
  int unsigned region_base  [$];
  int unsigned region_pitch [$];
  int unsigned region_rows  [$];
  int unsigned region_bytes [$];
  bit          region_write [$];

  task automatic clear_regions();
    region_base.delete();
    region_pitch.delete();
    region_rows.delete();
    region_bytes.delete();
    region_write.delete();
  endtask

  task automatic add_region(input bit write, input int unsigned base, input int unsigned pitch,
                            input int unsigned rows, input int unsigned row_bytes);
    region_base.push_back(base);
    region_pitch.push_back(pitch);
    region_rows.push_back(rows);
    region_bytes.push_back(row_bytes);
    region_write.push_back(write);
  endtask

  function automatic bit inside_region(input bit write, input int unsigned addr, input int unsigned bytes);
    for (int r = 0; r < region_base.size(); r++) begin
      if (region_write[r] == write && addr >= region_base[r]) begin
        int unsigned offset = addr - region_base[r];
        int unsigned row    = offset / region_pitch[r];
        int unsigned column = offset % region_pitch[r];
        if (row < region_rows[r] && column + bytes <= region_bytes[r]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Copy the expected image into memory over the rows of one buffer
  task automatic preload_expected(input int unsigned base, input int unsigned pitch,
                                  input int unsigned rows, input int unsigned row_bytes);
    for (int unsigned y = 0; y < rows; y++)
      for (int unsigned b = 0; b < row_bytes; b += 32)
        mem[(base + y * pitch + b) >> 5] = expected[(base + y * pitch + b) >> 5];
  endtask

  // Return the rows of one buffer to the initial image
  task automatic restore_initial(input int unsigned base, input int unsigned pitch,
                                 input int unsigned rows, input int unsigned row_bytes);
    for (int unsigned y = 0; y < rows; y++)
      for (int unsigned b = 0; b < row_bytes; b += 32)
        mem[(base + y * pitch + b) >> 5] = init[(base + y * pitch + b) >> 5];
  endtask

  // ---------------------------------------------------------------------------
  // Result comparison
  // ---------------------------------------------------------------------------

  function automatic int compare_word(input int index, input int shown);
    if (check[index] != 4'd0 && mem[index] !== expected[index]) begin
      if (shown < 8) begin
        $display("  mismatch at 0x%06x", index * 32);
        for (int p = 0; p < 8; p++)
          if (mem[index][32*p +: 32] !== expected[index][32*p +: 32])
            $display("    byte 0x%06x: got %08x, expected %08x", index * 32 + 4 * p,
                     mem[index][32*p +: 32], expected[index][32*p +: 32]);
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic int compare_all();
    int errors = 0;
    for (int i = 0; i < words; i++) errors += compare_word(i, errors);
    return errors;
  endfunction

  function automatic int compare_rows(input int unsigned base, input int unsigned pitch,
                                      input int unsigned rows, input int unsigned row_bytes);
    int errors = 0;
    for (int unsigned y = 0; y < rows; y++)
      for (int unsigned b = 0; b < row_bytes; b += 32)
        errors += compare_word(int'((base + y * pitch + b) >> 5), errors);
    return errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------------------

  int           cycle        = 0;
  bit           alive        = 1'b0;
  int           writes       = 0;
  int           reads        = 0;
  int           write_cycles [$];

  int unsigned  read_word    [$];
  int           read_due     [$];
  bit           read_last    [$];
  int           releasing    = 0;
  int           due_now      = 0;

  int unsigned  aw_word      [$];
  logic [255:0] w_data       [$];
  int           b_due        [$];
  int unsigned  write_index  = 0;
  logic [255:0] write_value  = '0;

  // Previous cycle, for the stability rules
  bit           ar_held      = 1'b0;
  logic [31:0]  ar_addr_q    = '0;
  logic [7:0]   ar_len_q     = '0;
  bit           aw_held      = 1'b0;
  logic [31:0]  aw_addr_q    = '0;
  bit           w_held       = 1'b0;
  logic [255:0] w_data_q     = '0;
  bit           r_taken      = 1'b0;
  bit           b_taken      = 1'b0;

  // Holds: a ready kept low against a waiting valid, or a read's second
  // beat kept back, for hold_cycles cycles. Each channel waits its own
  // spacing after a hold before it starts another.
  int           ar_hold      = 0;
  int           aw_hold      = 0;
  int           w_hold       = 0;
  int           r_hold       = 0;
  int           ar_wait      = 0;
  int           aw_wait      = 0;
  int           w_wait       = 0;
  int           r_wait       = 0;
  int           ar_holds     = 0;
  int           aw_holds     = 0;
  int           w_holds      = 0;
  int           r_holds      = 0;
  int           r_refused    = 0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'b00;
  end

  function automatic int reads_outstanding();
    return read_word.size();
  endfunction

  function automatic int writes_outstanding();
    return aw_word.size() + w_data.size() + b_due.size();
  endfunction

  task automatic clear_counts();
    writes = 0;
    reads  = 0;
    write_cycles.delete();
  endtask

  // Every channel must have met a hold with a transfer waiting, so that the
  // run tests what it is meant to.
  task automatic check_holds();
    $display("- AXI holds of %0d cycles: AR %0d, AW %0d, W %0d, R mid-burst %0d; rready low against rvalid %0d cycles",
             hold_cycles, ar_holds, aw_holds, w_holds, r_holds, r_refused);
    if (ar_holds == 0 || aw_holds == 0 || w_holds == 0 || r_holds == 0)
      fail("a channel met no hold with a transfer waiting");
  endtask

  // ---------------------------------------------------------------------------
  // Handshakes, sampled on the rising edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      // The AXI ports share the core reset, so everything in flight is dropped
      alive     = 1'b1;
      releasing = 0;
      read_word.delete();
      read_due.delete();
      read_last.delete();
      aw_word.delete();
      w_data.delete();
      b_due.delete();
      ar_held   = 1'b0;
      aw_held   = 1'b0;
      w_held    = 1'b0;
      ar_hold   = 0;
      aw_hold   = 0;
      w_hold    = 0;
      r_hold    = 0;
    end else if (alive) begin
      // stability of held requests
      if (ar_held && (!arvalid || araddr != ar_addr_q || arlen != ar_len_q))
        fail($sformatf("read request 0x%08x changed or dropped before arready", ar_addr_q));
      if (aw_held && (!awvalid || awaddr != aw_addr_q))
        fail($sformatf("write address 0x%08x changed or dropped before awready", aw_addr_q));
      if (w_held && (!wvalid || wdata != w_data_q))
        fail("write data changed or dropped before wready");

      // read address
      if (arvalid) begin
        if (arlen > 8'd1) fail($sformatf("arlen %0d at 0x%08x, expected 0 or 1", arlen, araddr));
        if (arsize != 3'd5) fail($sformatf("arsize %0d, expected 5", arsize));
        if (arburst != 2'd1) fail($sformatf("arburst %0d, expected INCR", arburst));
        if (araddr[5:0] != 6'd0) fail($sformatf("araddr 0x%08x is not 64-byte aligned", araddr));
      end
      if (arvalid && arready) begin
        if (!inside_region(1'b0, araddr, (int'(arlen) + 1) * 32))
          fail($sformatf("read of %0d beats at 0x%08x lies outside the history rows of the frame", int'(arlen) + 1, araddr));
        for (int b = 0; b <= int'(arlen); b++) begin
          read_word.push_back((araddr >> 5) + b);
          read_due.push_back(cycle + read_latency);
          read_last.push_back(b == int'(arlen));
        end
      end

      // read data
      if (rvalid && !rready) r_refused = r_refused + 1;
      if (rvalid && rready) begin
        reads = reads + 1;
        void'(read_word.pop_front());
        void'(read_due.pop_front());
        void'(read_last.pop_front());
        if (releasing > 0) releasing = releasing - 1;
        r_taken = 1'b1;
        if (hold_cycles > 0 && !rlast && r_wait == 0 && read_due.size() > 0 && read_due[0] <= cycle) begin
          r_hold  = hold_cycles;
          r_wait  = 23;
          r_holds = r_holds + 1;
        end
      end

      // write address and data
      if (awvalid) begin
        if (awlen != 8'd0) fail($sformatf("awlen %0d, expected 0", awlen));
        if (awsize != 3'd5) fail($sformatf("awsize %0d, expected 5", awsize));
        if (awburst != 2'd1) fail($sformatf("awburst %0d, expected INCR", awburst));
        if (awaddr[4:0] != 5'd0) fail($sformatf("awaddr 0x%08x is not 32-byte aligned", awaddr));
      end
      if (awvalid && awready) begin
        if (!inside_region(1'b1, awaddr, 32))
          fail($sformatf("write at 0x%08x lies outside the result rows of the frame", awaddr));
        aw_word.push_back(awaddr >> 5);
      end
      if (wvalid) begin
        if (wstrb != '1) fail($sformatf("wstrb %08x, expected all ones", wstrb));
        if (!wlast) fail("wlast low on a single-beat write");
      end
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        write_cycles.push_back(cycle);
      end
      while (aw_word.size() > 0 && w_data.size() > 0) begin
        write_index = aw_word.pop_front();
        write_value = w_data.pop_front();
        if (write_index >= words) fail($sformatf("write at 0x%08x beyond the memory image", write_index * 32));
        mem[write_index] = write_value;
        writes = writes + 1;
        b_due.push_back(cycle + 1 + $urandom_range(b_delay_max));
      end

      // write response
      if (bvalid && bready) begin
        void'(b_due.pop_front());
        b_taken = 1'b1;
      end

      // holds start against a valid that waits
      if (hold_cycles > 0) begin
        if (arvalid && !arready && ar_hold == 0 && ar_wait == 0) begin
          ar_hold  = hold_cycles;
          ar_wait  = 41;
          ar_holds = ar_holds + 1;
        end
        if (awvalid && !awready && aw_hold == 0 && aw_wait == 0) begin
          aw_hold  = hold_cycles;
          aw_wait  = 37;
          aw_holds = aw_holds + 1;
        end
        if (wvalid && !wready && w_hold == 0 && w_wait == 0) begin
          w_hold  = hold_cycles;
          w_wait  = 31;
          w_holds = w_holds + 1;
        end
      end

      ar_held   = arvalid && !arready;
      ar_addr_q = araddr;
      ar_len_q  = arlen;
      aw_held   = awvalid && !awready;
      aw_addr_q = awaddr;
      w_held    = wvalid && !wready;
      w_data_q  = wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Slave outputs, driven on the falling edge
  // ---------------------------------------------------------------------------

  function automatic int beats_due();
    int n = 0;
    for (int i = 0; i < read_due.size(); i++)
      if (read_due[i] <= cycle) n++;
    return n;
  endfunction

  always @(negedge clk) begin
    if (!rst_n || !alive) begin
      arready = 1'b0;
      awready = 1'b0;
      wready  = 1'b0;
      rvalid  = 1'b0;
      bvalid  = 1'b0;
      r_taken = 1'b0;
      b_taken = 1'b0;
    end else begin
      arready = $urandom_range(99) >= gap_pct;
      awready = $urandom_range(99) >= gap_pct;
      wready  = $urandom_range(99) >= gap_pct;
      if (ar_hold > 0) begin
        arready = 1'b0;
        ar_hold = ar_hold - 1;
      end else if (ar_wait > 0) begin
        ar_wait = ar_wait - 1;
      end
      if (aw_hold > 0) begin
        awready = 1'b0;
        aw_hold = aw_hold - 1;
      end else if (aw_wait > 0) begin
        aw_wait = aw_wait - 1;
      end
      if (w_hold > 0) begin
        wready = 1'b0;
        w_hold = w_hold - 1;
      end else if (w_wait > 0) begin
        w_wait = w_wait - 1;
      end

      // Clumping holds returned beats until eight are due or the oldest has
      // waited, then sends them back to back against rready.
      if (!rvalid || r_taken) begin
        rvalid = 1'b0;
        if (read_word.size() > 0 && read_due[0] <= cycle) begin
          if (clump && releasing == 0) begin
            due_now = beats_due();
            if (due_now >= clump_beats || cycle - read_due[0] >= clump_wait) releasing = due_now;
          end
          if (!clump || releasing > 0) rvalid = 1'b1;
        end
        if (r_hold > 0) begin
          rvalid = 1'b0;
          r_hold = r_hold - 1;
        end else if (r_wait > 0) begin
          r_wait = r_wait - 1;
        end
      end
      if (read_word.size() > 0) begin
        if (read_word[0] >= words) fail($sformatf("read at 0x%08x beyond the memory image", read_word[0] * 32));
        rdata = mem[read_word[0]];
        rlast = read_last[0];
      end
      r_taken = 1'b0;

      if (!bvalid || b_taken) begin
        bvalid = b_due.size() > 0 && b_due[0] <= cycle && $urandom_range(99) >= gap_pct;
      end
      b_taken = 1'b0;
    end
  end

endmodule

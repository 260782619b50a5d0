// ===========================================================================
// taa_top_four_state_tb.sv : known control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module taa_top_four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int APB_CHECK_CYCLES  = 8;
  localparam int SIGNALS           = 15;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic [3:0]   lane_ready;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // ---------------------------------------------------------------------------
  // Design, every input at a known idle value
  // ---------------------------------------------------------------------------

  taa_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .lane0_valid  (1'b0),
    .lane0_ready  (lane_ready[0]),
    .lane0_data   (128'd0),
    .lane0_sof    (1'b0),
    .lane0_frame  (2'd0),
    .lane1_valid  (1'b0),
    .lane1_ready  (lane_ready[1]),
    .lane1_data   (128'd0),
    .lane1_sof    (1'b0),
    .lane1_frame  (2'd0),
    .lane2_valid  (1'b0),
    .lane2_ready  (lane_ready[2]),
    .lane2_data   (128'd0),
    .lane2_sof    (1'b0),
    .lane2_frame  (2'd0),
    .lane3_valid  (1'b0),
    .lane3_ready  (lane_ready[3]),
    .lane3_data   (128'd0),
    .lane3_sof    (1'b0),
    .lane3_frame  (2'd0),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b1),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rdata    (256'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (1'b1),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (1'b1),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (1'b0),
    .axi_bready   (axi_bready),
    .axi_bresp    (2'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (1'b0),
    .test_scan_en (1'b0),
    .test_scan_in ('0),
    .test_scan_out()
  );

  always #0.444 clk = ~clk;
  always #5 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Payloads count as control while their valid is high, so an unknown
  // address or data under a known valid is reported with the valid.
  logic [SIGNALS-1:0] unknown;
  logic [SIGNALS-1:0] reported = '0;
  int                 errors   = 0;
  string              phase    = "";
  string              names [SIGNALS] = '{
    "lane0_ready", "lane1_ready", "lane2_ready", "lane3_ready",
    "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
    "axi_ar payload", "axi_aw payload", "axi_w payload",
    "apb_pready", "apb_pslverr", "apb_irq"};

  always_comb begin
    unknown[0]  = (lane_ready[0] !== 1'b0) && (lane_ready[0] !== 1'b1);
    unknown[1]  = (lane_ready[1] !== 1'b0) && (lane_ready[1] !== 1'b1);
    unknown[2]  = (lane_ready[2] !== 1'b0) && (lane_ready[2] !== 1'b1);
    unknown[3]  = (lane_ready[3] !== 1'b0) && (lane_ready[3] !== 1'b1);
    unknown[4]  = (axi_arvalid !== 1'b0) && (axi_arvalid !== 1'b1);
    unknown[5]  = (axi_rready !== 1'b0) && (axi_rready !== 1'b1);
    unknown[6]  = (axi_awvalid !== 1'b0) && (axi_awvalid !== 1'b1);
    unknown[7]  = (axi_wvalid !== 1'b0) && (axi_wvalid !== 1'b1);
    unknown[8]  = (axi_bready !== 1'b0) && (axi_bready !== 1'b1);
    unknown[9]  = (axi_arvalid === 1'b1) && ((^{axi_araddr, axi_arlen, axi_arsize, axi_arburst}) === 1'bx);
    unknown[10] = (axi_awvalid === 1'b1) && ((^{axi_awaddr, axi_awlen, axi_awsize, axi_awburst}) === 1'bx);
    unknown[11] = (axi_wvalid === 1'b1) && ((^{axi_wdata, axi_wstrb, axi_wlast}) === 1'bx);
    unknown[12] = (apb_pready !== 1'b0) && (apb_pready !== 1'b1);
    unknown[13] = (apb_pslverr !== 1'b0) && (apb_pslverr !== 1'b1);
    unknown[14] = (apb_irq !== 1'b0) && (apb_irq !== 1'b1);
  end

  task automatic check(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (unknown[index]) begin
        errors++;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("FAIL %0.1f ns %s: %s unknown", $realtime, phase, names[index]);
        end
      end
    end
  endtask

  task automatic check_core(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check(0, 11);
    end
  endtask

  task automatic check_apb(input int cycles);
    repeat (cycles) begin
      @(negedge pclk);
      check(12, 14);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets of minimum length
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  initial begin
    // Power-up: both resets from time 0, registers at x
    phase = "power-up";
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        check_core(CORE_CHECK_CYCLES);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        check_apb(APB_CHECK_CYCLES);
      end
    join

    // Core reset alone, both domains checked after it
    phase = "core reset";
    core_reset();
    fork
      check_core(CORE_CHECK_CYCLES);
      check_apb(APB_CHECK_CYCLES);
    join

    // APB reset alone
    phase = "APB reset";
    apb_reset();
    fork
      check_core(CORE_CHECK_CYCLES);
      check_apb(APB_CHECK_CYCLES);
    join

    if (errors == 0) begin
      $display("PASS: every control output known after each reset");
    end else begin
      $display("FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule

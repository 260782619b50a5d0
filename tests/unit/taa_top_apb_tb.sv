// ===========================================================================
// taa_top_apb_tb.sv : register file, commit and status crossing test
// ===========================================================================

`timescale 1ps/1ps

module taa_top_apb_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #444  clk  = ~clk;
  always #5003 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        rst;
  logic        core_reset;
  logic        apb_rst;
  logic        core_rst_pclk;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = 12'd0;
  logic [31:0] pwdata  = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        enable_pclk;
  logic        enable;
  logic        commit_req;
  logic        commit_ack;
  logic        bist_req;
  logic        bist_ack;
  logic        status_req;
  logic        status_ack;
  logic [15:0] hold_frames;
  logic [31:0] hold_fill_stalls;
  logic [3:0]  hold_flags;
  logic [1:0]  hold_events;
  logic [4:0]  hold_bist_done;
  logic [43:0] hold_bist_fail;

  logic [3:0]  set_stripes;
  logic [11:0] set_height;
  logic [15:0] set_rows;
  logic [31:0] set_hist_base_l;
  logic [31:0] set_hist_base_r;
  logic [31:0] set_result_base_l;
  logic [31:0] set_result_base_r;
  logic [15:0] set_pitch;
  logic [15:0] set_disp_scale;
  logic [15:0] set_depth_tol;
  logic [7:0]  set_alpha;
  logic        set_history_en;

  logic        frame_go = 1'b0;
  logic [3:0]  cfg_stripes;
  logic [11:0] cfg_height;
  logic [15:0] cfg_rows;
  logic [15:0] copy_lane_rows_m1 [4];
  logic [35:0] copy_slice        [4];
  logic [48:0] copy_reproj;
  logic [77:0] fill_waiting;
  logic [89:0] result_waiting;
  logic [25:0] cfg_hist_base_l;
  logic [25:0] cfg_hist_base_r;
  logic [25:0] cfg_result_base_l;
  logic [25:0] cfg_result_base_r;
  logic [9:0]  cfg_pitch;
  logic [15:0] cfg_disp_scale;
  logic [15:0] cfg_depth_tol;
  logic [7:0]  cfg_alpha;
  logic        cfg_history_en;

  logic [15:0] frames       = 16'd0;
  logic [31:0] fill_stalls  = 32'd0;
  logic        frame_active = 1'b0;
  logic        frame_event  = 1'b0;

  logic        bist_start;
  logic        bist_hold;
  logic        bist_active;
  logic        bist_done;
  logic        bist_failed;
  logic        bist_event;
  logic [43:0] fail_flags;
  logic [4:0]  done_flags;
  logic [4:0]  partition_done = 5'd0;
  logic [35:0] slice_fail     = 36'd0;
  logic [7:0]  reproj_fail    = 8'd0;

  taa_top_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .core_reset    (core_reset),
    .rst           (rst),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk)
  );

  taa_top_apb u_apb (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .core_rst_pclk     (core_rst_pclk),
    .test_scan_en      (1'b0),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .apb_irq           (irq),
    .enable            (enable_pclk),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .bist_req          (bist_req),
    .bist_ack          (bist_ack),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .hold_frames       (hold_frames),
    .hold_fill_stalls  (hold_fill_stalls),
    .hold_flags        (hold_flags),
    .hold_events       (hold_events),
    .hold_bist_done    (hold_bist_done),
    .hold_bist_fail    (hold_bist_fail),
    .set_stripes       (set_stripes),
    .set_height        (set_height),
    .set_rows          (set_rows),
    .set_hist_base_l   (set_hist_base_l),
    .set_hist_base_r   (set_hist_base_r),
    .set_result_base_l (set_result_base_l),
    .set_result_base_r (set_result_base_r),
    .set_pitch         (set_pitch),
    .set_disp_scale    (set_disp_scale),
    .set_depth_tol     (set_depth_tol),
    .set_alpha         (set_alpha),
    .set_history_en    (set_history_en)
  );

  taa_top_config u_config (
    .clk               (clk),
    .rst               (rst),
    .test_scan_en      (1'b0),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .enable_pclk       (enable_pclk),
    .enable            (enable),
    .frame_go          (frame_go),
    .set_stripes       (set_stripes),
    .set_height        (set_height),
    .set_rows          (set_rows),
    .set_hist_base_l   (set_hist_base_l[31:6]),
    .set_hist_base_r   (set_hist_base_r[31:6]),
    .set_result_base_l (set_result_base_l[31:6]),
    .set_result_base_r (set_result_base_r[31:6]),
    .set_pitch         (set_pitch[15:6]),
    .set_disp_scale    (set_disp_scale),
    .set_depth_tol     (set_depth_tol),
    .set_alpha         (set_alpha),
    .set_history_en    (set_history_en),
    .lane_rows_m1      (copy_lane_rows_m1),
    .slice_word        (copy_slice),
    .reproj_word       (copy_reproj),
    .fill_waiting      (fill_waiting),
    .result_waiting    (result_waiting)
  );

  // The fill engine and the result writer load their copies from the
  // waiting set on the third edge after frame_go, which their routes bring.
  // The active fields come from reprojection's, slice 0's and these copies,
  // and check_active compares the others with them.
  logic [1:0]  go_route = 2'd0;
  logic [77:0] fill_copy;
  logic [89:0] result_copy;

  always @(posedge clk) begin
    go_route <= {go_route[0], frame_go};
    if (rst || go_route[1]) begin
      fill_copy   <= fill_waiting;
      result_copy <= result_waiting;
    end
  end

  assign {cfg_stripes, cfg_height, cfg_disp_scale, cfg_depth_tol, cfg_history_en} = copy_reproj;
  assign {cfg_alpha, cfg_rows} = {copy_slice[0][35:28], copy_slice[0][15:0]};
  assign {cfg_hist_base_l, cfg_hist_base_r, cfg_pitch} = fill_copy[61:0];
  assign {cfg_result_base_l, cfg_result_base_r} = result_copy[61:10];

  taa_top_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .frame_active   (frame_active),
    .bist_start     (bist_start),
    .partition_done (partition_done),
    .slice_fail     (slice_fail),
    .reproj_fail    (reproj_fail),
    .bist_hold      (bist_hold),
    .bist_active    (bist_active),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_event     (bist_event),
    .fail_flags     (fail_flags),
    .done_flags     (done_flags)
  );

  taa_top_status u_status (
    .clk              (clk),
    .rst              (rst),
    .test_scan_en     (1'b0),
    .frames           (frames),
    .fill_stalls      (fill_stalls),
    .frame_active     (frame_active),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .partition_done   (done_flags),
    .bist_fail_flags  (fail_flags),
    .frame_event      (frame_event),
    .bist_event       (bist_event),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .hold_frames      (hold_frames),
    .hold_fill_stalls (hold_fill_stalls),
    .hold_flags       (hold_flags),
    .hold_events      (hold_events),
    .hold_bist_done   (hold_bist_done),
    .hold_bist_fail   (hold_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Partition BIST stand-in
  // ---------------------------------------------------------------------------

  // Done drops two cycles after the start pulse and returns 300 cycles later.
  int bist_timer = 0;
  int bist_runs  = 0;

  always @(posedge clk) begin
    if (bist_start) begin
      bist_timer <= 302;
      bist_runs  <= bist_runs + 1;
    end else if (bist_timer != 0) begin
      bist_timer <= bist_timer - 1;
      if (bist_timer == 300) begin
        partition_done <= 5'd0;
        slice_fail     <= 36'd0;
        reproj_fail    <= 8'd0;
      end
      if (bist_timer == 1) begin
        partition_done <= 5'h1F;
        slice_fail     <= 36'h0_0000_0104;
        reproj_fail    <= 8'h80;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB transfers
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) @(negedge pclk);
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== error_expected) begin
      $display("ERROR: write 0x%03h = 0x%08h pslverr %0d, expected %0d", address, data, error, error_expected);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error || ((value & mask) !== (expected & mask))) begin
      $display("ERROR: read 0x%03h = 0x%08h (pslverr %0d), expected 0x%08h mask 0x%08h",
               address, value, error, expected, mask);
      errors++;
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
  endtask

  task automatic wait_status(input int bit_index, input logic level);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      read_value(12'h008, value);
      tries++;
    end while ((value[bit_index] !== level) && (tries < 200));
    if (value[bit_index] !== level) begin
      $display("ERROR: STATUS bit %0d never became %0d", bit_index, level);
      errors++;
    end
  endtask

  task automatic pulse_frame_go();
    @(negedge clk);
    frame_go = 1'b1;
    @(negedge clk);
    frame_go = 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic write_set(input int seed);
    write_expect(12'h020, {4'd0, 12'(100 + seed), 12'd0, 4'(2 + seed)}, 1'b0);
    write_expect(12'h024, 32'h1000_0000 + 32'(seed) * 32'h40, 1'b0);
    write_expect(12'h028, 32'h2000_0000 + 32'(seed) * 32'h80, 1'b0);
    write_expect(12'h02C, 32'h3000_0000 + 32'(seed) * 32'hC0, 1'b0);
    write_expect(12'h030, 32'h4000_0000 + 32'(seed) * 32'h100, 1'b0);
    write_expect(12'h034, 32'h0000_0C00 + 32'(seed) * 32'h40, 1'b0);
    write_expect(12'h038, {16'(700 + seed), 16'(3000 + seed)}, 1'b0);
    write_expect(12'h03C, {23'd0, 1'b1, 8'(64 + seed)}, 1'b0);
  endtask

  task automatic check_active(input int seed);
    check(cfg_stripes == 4'(2 + seed), "active stripes");
    check(cfg_height == 12'(100 + seed), "active height");
    check(cfg_rows == 16'((2 + seed) * (100 + seed)), "active rows");
    check(cfg_hist_base_l == 26'((32'h1000_0000 + 32'(seed) * 32'h40) >> 6), "active hist_base_l");
    check(cfg_hist_base_r == 26'((32'h2000_0000 + 32'(seed) * 32'h80) >> 6), "active hist_base_r");
    check(cfg_result_base_l == 26'((32'h3000_0000 + 32'(seed) * 32'hC0) >> 6), "active result_base_l");
    check(cfg_result_base_r == 26'((32'h4000_0000 + 32'(seed) * 32'h100) >> 6), "active result_base_r");
    check(cfg_pitch == 10'((32'h0C00 + 32'(seed) * 32'h40) >> 6), "active pitch");
    check(cfg_disp_scale == 16'(3000 + seed), "active disp_scale");
    check(cfg_depth_tol == 16'(700 + seed), "active depth_tol");
    check(cfg_alpha == 8'(64 + seed), "active alpha");
    check(cfg_history_en == 1'b1, "active history_en");
    check(fill_copy[77:62] == {cfg_stripes, cfg_height}, "fill engine's copy");
    check(result_copy[89:62] == {cfg_height, cfg_rows} && result_copy[9:0] == cfg_pitch,
          "result writer's copy");
    for (int index = 0; index < 4; index++) begin
      check(copy_slice[index] == {cfg_alpha, cfg_height, cfg_rows}, $sformatf("slice %0d's copy", index));
      check(copy_lane_rows_m1[index] == cfg_rows - 16'd1, $sformatf("lane %0d's row limit", index));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    // Both resets: no ready while the APB side is in reset
    repeat (6) @(posedge pclk);
    check(pready === 1'b0, "pready low in APB reset");
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (4) @(posedge pclk);

    // Identification and undefined addresses
    read_expect(12'h000, 32'h7AA0_0100, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h0, 32'h0000_003F);
    write_expect(12'h01C, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h050, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 1'b0);
    read_expect(12'h01C, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF);

    // Configuration set and read back
    write_set(1);
    read_expect(12'h020, {4'd0, 12'd101, 12'd0, 4'd3}, 32'hFFFF_FFFF);
    read_expect(12'h024, 32'h1000_0040, 32'hFFFF_FFFF);
    read_expect(12'h038, {16'd701, 16'd3001}, 32'hFFFF_FFFF);
    read_expect(12'h03C, 32'h0000_0141, 32'hFFFF_FFFF);

    // Commit, then writes while it is pending. The input registers at the
    // pins make an access take three pclk cycles, so only the access right
    // after a commit is sure to find it pending, and each refused write gets
    // a commit of its own.
    write_expect(12'h004, 32'h2, 1'b0);
    write_expect(12'h020, 32'h0001_0001, 1'b1);
    wait_status(0, 1'b0);
    write_expect(12'h004, 32'h2, 1'b0);
    write_expect(12'h004, 32'h3, 1'b1);
    read_expect(12'h020, {4'd0, 12'd101, 12'd0, 4'd3}, 32'hFFFF_FFFF);
    read_expect(12'h004, 32'h0, 32'h1);
    wait_status(0, 1'b0);
    check(cfg_stripes == 4'd0, "active set unchanged before frame start");
    pulse_frame_go();
    check_active(1);
    $display("commit and apply: done");

    // A later commit replaces the waiting set
    write_set(2);
    write_expect(12'h004, 32'h2, 1'b0);
    wait_status(0, 1'b0);
    write_set(3);
    write_expect(12'h004, 32'h2, 1'b0);
    wait_status(0, 1'b0);
    check_active(1);
    pulse_frame_go();
    check_active(3);
    pulse_frame_go();
    check_active(3);
    $display("waiting set replaced: done");

    // Enable crosses to the core
    write_expect(12'h004, 32'h1, 1'b0);
    read_expect(12'h004, 32'h1, 32'h1);
    repeat (4) @(posedge clk);
    check(enable === 1'b1, "enable reaches the core");

    // Status counters and the frame interrupt
    @(negedge clk);
    frames       = 16'd5;
    fill_stalls  = 32'd1234;
    frame_active = 1'b1;
    frame_event  = 1'b1;
    @(negedge clk);
    frame_event = 1'b0;
    repeat (12) @(posedge pclk);
    read_expect(12'h014, 32'd5, 32'hFFFF_FFFF);
    read_expect(12'h018, 32'd1234, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h2, 32'h2);
    read_expect(12'h00C, 32'h1, 32'h3);
    check(irq === 1'b0, "irq masked");
    write_expect(12'h010, 32'h1, 1'b0);
    repeat (3) @(posedge pclk);
    check(irq === 1'b1, "irq raised when unmasked");
    write_expect(12'h00C, 32'h1, 1'b0);
    read_expect(12'h00C, 32'h0, 32'h3);
    repeat (3) @(posedge pclk);
    check(irq === 1'b0, "irq cleared by write one");
    @(negedge clk);
    frame_active = 1'b0;
    $display("status and frame interrupt: done");

    // BIST: start, report, ignore a second start while running
    write_expect(12'h010, 32'h2, 1'b0);
    write_expect(12'h004, 32'h5, 1'b0);
    read_expect(12'h008, 32'h4, 32'h1C);
    write_expect(12'h004, 32'h5, 1'b0);
    wait_status(3, 1'b1);
    read_expect(12'h008, 32'h18, 32'h1C);
    check(bist_runs == 1, "one BIST run for two starts");
    read_expect(12'h040, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    read_expect(12'h044, 32'h0000_0FFF, 32'hFFFF_FFFF);
    read_expect(12'h048, 32'h0000_0104, 32'hFFFF_FFFF);
    read_expect(12'h04C, 32'h0000_0800, 32'hFFFF_FFFF);
    read_expect(12'h00C, 32'h2, 32'h2);
    repeat (3) @(posedge pclk);
    check(irq === 1'b1, "BIST interrupt");
    write_expect(12'h00C, 32'h3, 1'b0);
    $display("BIST sequencing: done");

    // Core reset alone
    write_set(4);
    write_expect(12'h004, 32'h3, 1'b0);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    read_expect(12'h008, 32'h20, 32'h21);
    write_expect(12'h004, 32'h2, 1'b1);
    read_expect(12'h004, 32'h0, 32'h1);
    check(cfg_stripes == 4'd0 && cfg_alpha == 8'd0, "active set reset by core reset");
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    read_expect(12'h008, 32'h0, 32'h21);
    read_expect(12'h014, 32'd5, 32'hFFFF_FFFF);
    pulse_frame_go();
    check(cfg_stripes == 4'd0, "cancelled commit not applied");
    read_expect(12'h020, {4'd0, 12'd104, 12'd0, 4'd6}, 32'hFFFF_FFFF);
    $display("core reset: done");

    // APB reset alone keeps the set and the active set
    write_expect(12'h004, 32'h2, 1'b0);
    wait_status(0, 1'b0);
    pulse_frame_go();
    check_active(4);
    write_expect(12'h004, 32'h1, 1'b0);
    write_expect(12'h010, 32'h3, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    check(pready === 1'b0, "pready low in APB reset");
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    read_expect(12'h004, 32'h0, 32'h1);
    read_expect(12'h010, 32'h0, 32'h3);
    read_expect(12'h020, {4'd0, 12'd104, 12'd0, 4'd6}, 32'hFFFF_FFFF);
    read_expect(12'h03C, 32'h0000_0144, 32'hFFFF_FFFF);
    repeat (4) @(posedge clk);
    check(enable === 1'b0, "enable cleared by APB reset");
    check_active(4);
    $display("APB reset: done");

    if (errors == 0) begin
      $display("PASS taa_top_apb_tb");
    end else begin
      $display("FAIL taa_top_apb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL taa_top_apb_tb: timeout");
    $finish;
  end

endmodule

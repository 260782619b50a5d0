// ===========================================================================
// taa_top_commit_tb.sv : commit and enable written together
// ===========================================================================

`timescale 1ps/1ps

module taa_top_commit_tb;

  localparam int CLK_PERIOD = 888;
  localparam int PCLK_HALF  = 5000;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // ---------------------------------------------------------------------------
  // Configuration sets
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  stripes;
    logic [11:0] height;
    logic [31:0] hist_base_l;
    logic [31:0] hist_base_r;
    logic [31:0] result_base_l;
    logic [31:0] result_base_r;
    logic [15:0] pitch;
    logic [15:0] disp_scale;
    logic [15:0] depth_tol;
    logic [7:0]  alpha;
    logic        history_en;
  } config_set_t;

  localparam config_set_t FIRST_SET = '{
    stripes:       4'd3,
    height:        12'd100,
    hist_base_l:   32'h1000_0000,
    hist_base_r:   32'h1100_0040,
    result_base_l: 32'h2000_0080,
    result_base_r: 32'h2100_00C0,
    pitch:         16'h1200,
    disp_scale:    16'h0A3D,
    depth_tol:     16'h0180,
    alpha:         8'h40,
    history_en:    1'b1
  };

  localparam config_set_t LATER_SET = '{
    stripes:       4'd5,
    height:        12'd64,
    hist_base_l:   32'h3000_0100,
    hist_base_r:   32'h3100_0140,
    result_base_l: 32'h4000_0180,
    result_base_r: 32'h4100_01C0,
    pitch:         16'h1E00,
    disp_scale:    16'h1234,
    depth_tol:     16'h0200,
    alpha:         8'h30,
    history_en:    1'b0
  };

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  // Crossing delays of enable and commit_req, in ps, paired by index
  localparam int PAIRS = 11;
  localparam int ENABLE_DELAY [PAIRS] = '{0, 400, 800, 0, 300, 0, 200, 0,   100, 800, 500};
  localparam int COMMIT_DELAY [PAIRS] = '{0, 400, 800, 100, 500, 300, 700, 800, 0, 0,   200};

  // Launch phases are 111 ps apart, so any gap of 111 ps or more between
  // the two arrivals straddles a clk edge in at least one of them. With
  // delays in steps of 100 ps no arrival falls on a clk edge, which would
  // leave the order of sampling to the simulator.
  localparam int PHASES = 8;
  localparam int PHASE [PHASES] = '{50, 161, 272, 383, 494, 605, 716, 827};

  localparam int ENABLE_ALONE_DELAYS = 3;
  localparam int ENABLE_ALONE_PHASES = 4;
  localparam int ENABLE_ALONE_DELAY [ENABLE_ALONE_DELAYS] = '{0, 400, 800};
  localparam int ENABLE_ALONE_PHASE [ENABLE_ALONE_PHASES] = '{50, 272, 494, 716};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic pclk_held = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk stops low while pclk_held is set, so its phase against clk can be
  // chosen before the CTRL write.
  always begin
    #(PCLK_HALF) pclk = 1'b1;
    #(PCLK_HALF) pclk = 1'b0;
    wait (!pclk_held);
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        rst;
  logic        core_reset;
  logic        apb_rst;
  logic        core_rst_pclk;

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        enable_pclk;
  logic        enable_late;
  logic        enable;
  logic        commit_req;
  logic        commit_late;
  logic        commit_ack;
  logic        bist_req;
  logic        status_ack;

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

  logic        frame_go;
  logic [15:0] copy_lane_rows_m1 [4];
  logic [35:0] copy_slice        [4];
  logic [48:0] copy_reproj;
  logic [77:0] fill_waiting;
  logic [89:0] result_waiting;

  logic [3:0]  offer       = 4'd0;
  logic [7:0]  offer_frame = 8'd0;
  logic [3:0]  discard;
  logic        frame_active;
  logic        frame_done;
  logic [15:0] frames;
  logic [31:0] fill_stalls;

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
    .bist_ack          (1'b0),
    .status_req        (1'b0),
    .status_ack        (status_ack),
    .hold_frames       (16'd0),
    .hold_fill_stalls  (32'd0),
    .hold_flags        (4'd0),
    .hold_events       (2'd0),
    .hold_bist_done    (5'd0),
    .hold_bist_fail    (44'd0),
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
    .commit_req        (commit_late),
    .commit_ack        (commit_ack),
    .enable_pclk       (enable_late),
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

  taa_top_frame u_frame (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .bist_hold    (1'b0),
    .offer        (offer),
    .offer_frame  (offer_frame),
    .drained      (1'b1),
    .stall_fill   (4'd0),
    .frame_go     (frame_go),
    .discard      (discard),
    .frame_active (frame_active),
    .frame_done   (frame_done),
    .frames       (frames),
    .fill_stalls  (fill_stalls)
  );

  // ---------------------------------------------------------------------------
  // Crossing paths
  // ---------------------------------------------------------------------------

  // Each change is carried in a process of its own, so the value sent is the
  // one at the launch edge. A plain intra-assignment delay in Verilator
  // reads its right-hand side when the delay ends.
  int enable_delay = 0;
  int commit_delay = 0;

  always @(enable_pclk) begin
    fork
      automatic logic value = enable_pclk;
      #(enable_delay) enable_late = value;
    join_none
  end

  always @(commit_req) begin
    fork
      automatic logic value = commit_req;
      #(commit_delay) commit_late = value;
    join_none
  end

  // ---------------------------------------------------------------------------
  // Fill engine and result writer copies
  // ---------------------------------------------------------------------------

  // Both engines load their copies from the waiting set on the third edge
  // after frame_go, which their frame start routes bring.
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

  // ---------------------------------------------------------------------------
  // Clock edges and frame starts
  // ---------------------------------------------------------------------------

  time clk_rise_time = 0;
  int  frame_starts  = 0;

  always @(posedge clk) begin
    clk_rise_time = $time;
    if (frame_go) begin
      frame_starts++;
    end
  end

  // ---------------------------------------------------------------------------
  // APB transfers
  // ---------------------------------------------------------------------------

  int errors = 0;

  taa_tb_apb_master u_master (
    .pclk    (pclk),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    u_master.transfer(1'b1, address, data, unused, status);
    if (status != 0) begin
      $display("ERROR: write 0x%03h = 0x%08h ended with status %0d (1 pslverr, 2 no pready)",
               address, data, status);
      errors++;
    end
  endtask

  task automatic wait_status(input int bit_index, input logic level);
    logic [31:0] value;
    int          status;
    int          tries;
    tries = 0;
    do begin
      u_master.transfer(1'b0, ADDR_STATUS, 32'd0, value, status);
      tries++;
    end while ((value[bit_index] !== level) && (tries < 100));
    if (value[bit_index] !== level) begin
      $display("ERROR: STATUS bit %0d never read %0d", bit_index, level);
      errors++;
    end
  endtask

  // The register file takes a write on the pclk edge after the access, and
  // the phase of that edge past the last clk edge is returned.
  task automatic write_ctrl(input logic [31:0] value, output int phase);
    write_register(ADDR_CTRL, value);
    @(posedge pclk);
    phase = int'($time - clk_rise_time);
  endtask

  task automatic write_set(input config_set_t set);
    write_register(12'h020, {4'd0, set.height, 12'd0, set.stripes});
    write_register(12'h024, set.hist_base_l);
    write_register(12'h028, set.hist_base_r);
    write_register(12'h02C, set.result_base_l);
    write_register(12'h030, set.result_base_r);
    write_register(12'h034, {16'd0, set.pitch});
    write_register(12'h038, {set.depth_tol, set.disp_scale});
    write_register(12'h03C, {23'd0, set.history_en, set.alpha});
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  // Both resets together, then wait until STATUS shows the core out of reset
  task automatic reset_both();
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    offer   = 4'd0;
    repeat (6) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    wait_status(5, 1'b0);
  endtask

  // The next pclk rising edge comes PCLK_HALF after offset past a clk edge
  task automatic align_pclk(input int offset);
    pclk_held = 1'b1;
    @(negedge pclk);
    @(posedge clk);
    #(offset);
    pclk_held = 1'b0;
  endtask

  // All four lanes hold the sof of one frame until the gate starts it
  task automatic offer_frame_start(input logic [1:0] number);
    @(negedge clk);
    offer_frame = {4{number}};
    offer       = 4'hF;
  endtask

  task automatic wait_frame_go(output logic started);
    int cycles;
    cycles  = 0;
    started = 1'b0;
    while (!started && (cycles < 400)) begin
      @(negedge clk);
      started = frame_go;
      cycles++;
    end
    offer = 4'd0;
    repeat (3) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Expected copies
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] rows_of(input config_set_t set);
    return 16'(set.stripes) * 16'(set.height);
  endfunction

  // Names the copies that do not hold the set, or returns an empty string
  function automatic string wrong_copies(input config_set_t set);
    string       wrong;
    logic [15:0] rows;
    logic        lanes_ok;
    logic        slices_ok;
    rows      = rows_of(set);
    wrong     = "";
    lanes_ok  = 1'b1;
    slices_ok = 1'b1;
    for (int index = 0; index < 4; index++) begin
      lanes_ok  &= (copy_lane_rows_m1[index] === rows - 16'd1);
      slices_ok &= (copy_slice[index] === {set.alpha, set.height, rows});
    end
    if (!lanes_ok) begin
      wrong = {wrong, " lanes"};
    end
    if (!slices_ok) begin
      wrong = {wrong, " slices"};
    end
    if (copy_reproj !== {set.stripes, set.height, set.disp_scale, set.depth_tol, set.history_en}) begin
      wrong = {wrong, " reproj"};
    end
    if (fill_copy !== {set.stripes, set.height, set.hist_base_l[31:6], set.hist_base_r[31:6],
                       set.pitch[15:6]}) begin
      wrong = {wrong, " fill"};
    end
    if (result_copy !== {set.height, rows, set.result_base_l[31:6], set.result_base_r[31:6],
                         set.pitch[15:6]}) begin
      wrong = {wrong, " result"};
    end
    return wrong;
  endfunction

  function automatic string verdict(input logic started, input string wrong);
    if (!started) begin
      return "no frame_go";
    end
    if (wrong == "") begin
      return "ok";
    end
    return {"wrong:", wrong};
  endfunction

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  int cases        = 0;
  int failed_cases = 0;
  int phase_shift  = 0;

  task automatic close_case(input int phase, input int launch_phase, input int errors_before);
    if (launch_phase != phase) begin
      $display("ERROR: launch phase %0d ps, expected %0d ps", launch_phase, phase);
      errors++;
    end
    cases++;
    if (errors != errors_before) begin
      failed_cases++;
    end
  endtask

  // One write of CTRL = 0x3 after a reset, then a later commit while enabled
  task automatic commit_case(input int phase, input int enable_ps, input int commit_ps);
    int          errors_before;
    int          launch_phase;
    logic        first_started;
    logic        later_started;
    string       first_wrong;
    string       held_wrong;
    string       later_wrong;
    logic [15:0] first_rows_m1;
    logic [15:0] later_rows_m1;
    logic [15:0] held_rows_m1;
    logic [35:0] held_slice;
    logic [48:0] held_reproj;
    int          starts_before;

    errors_before = errors;
    enable_delay  = enable_ps;
    commit_delay  = commit_ps;
    reset_both();
    write_set(FIRST_SET);

    // Enable and commit together
    offer_frame_start(2'd0);
    align_pclk((phase - phase_shift + CLK_PERIOD) % CLK_PERIOD);
    starts_before = frame_starts;
    write_ctrl(32'h3, launch_phase);
    wait_frame_go(first_started);
    first_wrong   = wrong_copies(FIRST_SET);
    first_rows_m1 = copy_lane_rows_m1[0];
    if (!first_started || first_wrong != "") begin
      errors++;
    end

    // Later set, committed while enabled, waits for the next frame
    wait_status(0, 1'b0);
    held_rows_m1 = copy_lane_rows_m1[0];
    held_slice   = copy_slice[0];
    held_reproj  = copy_reproj;
    write_set(LATER_SET);
    write_register(ADDR_CTRL, 32'h3);
    wait_status(0, 1'b0);
    held_wrong = "";
    if (copy_lane_rows_m1[0] !== held_rows_m1 || copy_slice[0] !== held_slice
        || copy_reproj !== held_reproj) begin
      held_wrong = " active set changed before frame start";
      errors++;
    end
    offer_frame_start(2'd1);
    wait_frame_go(later_started);
    later_wrong   = wrong_copies(LATER_SET);
    later_rows_m1 = copy_lane_rows_m1[0];
    if (!later_started || later_wrong != "") begin
      errors++;
    end
    if (frame_starts != starts_before + 2) begin
      $display("ERROR: %0d frame starts, expected 2", frame_starts - starts_before);
      errors++;
    end

    close_case(phase, launch_phase, errors_before);
    $display("case %3d  CTRL=0x3  phase %3d  enable %3d  commit %3d ps  first rows_m1 %5d %-24s  later rows_m1 %5d %s%s",
             cases, launch_phase, enable_ps, commit_ps, first_rows_m1, verdict(first_started, first_wrong),
             later_rows_m1, verdict(later_started, later_wrong), held_wrong);
  endtask

  // Commit acknowledged first, then one write of CTRL = 0x1
  task automatic enable_alone_case(input int phase, input int enable_ps);
    int          errors_before;
    int          launch_phase;
    logic        started;
    string       wrong;

    errors_before = errors;
    enable_delay  = enable_ps;
    commit_delay  = 0;
    reset_both();
    write_set(FIRST_SET);
    write_register(ADDR_CTRL, 32'h2);
    wait_status(0, 1'b0);

    offer_frame_start(2'd0);
    align_pclk((phase - phase_shift + CLK_PERIOD) % CLK_PERIOD);
    write_ctrl(32'h1, launch_phase);
    wait_frame_go(started);
    wrong = wrong_copies(FIRST_SET);
    if (!started || wrong != "") begin
      errors++;
    end

    close_case(phase, launch_phase, errors_before);
    $display("case %3d  CTRL=0x1  phase %3d  enable %3d  commit   - ps  first rows_m1 %5d %s",
             cases, launch_phase, enable_ps, copy_lane_rows_m1[0], verdict(started, wrong));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    // Launch phase of a CTRL write from an aligned pclk, lanes idle
    reset_both();
    align_pclk(0);
    write_ctrl(32'h0, phase_shift);
    $display("launch phase from an aligned pclk: %0d ps", phase_shift);

    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        commit_case(PHASE[phase], ENABLE_DELAY[pair], COMMIT_DELAY[pair]);
      end
    end

    for (int delay = 0; delay < ENABLE_ALONE_DELAYS; delay++) begin
      for (int phase = 0; phase < ENABLE_ALONE_PHASES; phase++) begin
        enable_alone_case(ENABLE_ALONE_PHASE[phase], ENABLE_ALONE_DELAY[delay]);
      end
    end

    if (errors == 0) begin
      $display("PASS taa_top_commit_tb");
    end else begin
      $display("FAIL taa_top_commit_tb: %0d of %0d cases failed, %0d errors", failed_cases, cases, errors);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL taa_top_commit_tb: timeout");
    $finish;
  end

endmodule

// ===========================================================================
// taa_top_apb.sv : APB register file in the pclk domain
// ===========================================================================

module taa_top_apb (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        core_rst_pclk,
  input  logic        test_scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        enable,
  output logic        commit_req,
  input  logic        commit_ack,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        status_req,
  output logic        status_ack,
  input  logic [15:0] hold_frames,
  input  logic [31:0] hold_fill_stalls,
  input  logic [3:0]  hold_flags,
  input  logic [1:0]  hold_events,
  input  logic [4:0]  hold_bist_done,
  input  logic [43:0] hold_bist_fail,
  output logic [3:0]  set_stripes,
  output logic [11:0] set_height,
  output logic [15:0] set_rows,
  output logic [31:0] set_hist_base_l,
  output logic [31:0] set_hist_base_r,
  output logic [31:0] set_result_base_l,
  output logic [31:0] set_result_base_r,
  output logic [15:0] set_pitch,
  output logic [15:0] set_disp_scale,
  output logic [15:0] set_depth_tol,
  output logic [7:0]  set_alpha,
  output logic        set_history_en
);

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ           = 10'h003;
  localparam logic [9:0] ADDR_IRQ_MASK      = 10'h004;
  localparam logic [9:0] ADDR_FRAMES        = 10'h005;
  localparam logic [9:0] ADDR_FILL_STALLS   = 10'h006;
  localparam logic [9:0] ADDR_GEOMETRY      = 10'h008;
  localparam logic [9:0] ADDR_HIST_BASE_L   = 10'h009;
  localparam logic [9:0] ADDR_HIST_BASE_R   = 10'h00A;
  localparam logic [9:0] ADDR_RESULT_BASE_L = 10'h00B;
  localparam logic [9:0] ADDR_RESULT_BASE_R = 10'h00C;
  localparam logic [9:0] ADDR_PITCH         = 10'h00D;
  localparam logic [9:0] ADDR_DISPARITY     = 10'h00E;
  localparam logic [9:0] ADDR_RESOLVE       = 10'h00F;
  localparam logic [9:0] ADDR_BIST_DONE0    = 10'h010;
  localparam logic [9:0] ADDR_BIST_DONE1    = 10'h011;
  localparam logic [9:0] ADDR_BIST_FAIL0    = 10'h012;
  localparam logic [9:0] ADDR_BIST_FAIL1    = 10'h013;

  localparam logic [31:0] ID_VALUE = 32'h7AA0_0100;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic        psel;
  logic        penable;
  logic        pwrite;
  // Registers are decoded by word, the byte offset is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] paddr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] pwdata;
  logic [31:0] prdata_next;
  logic        pready_next;
  logic        pslverr_next;

  taa_top_apb_pins u_pins (
    .pclk        (pclk),
    .apb_rst     (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata_next  (prdata_next),
    .pready_next  (pready_next),
    .pslverr_next (pslverr_next)
  );

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic commit_ack_seen;
  logic bist_ack_seen;
  logic status_req_seen;

  taa_sync u_commit_ack_sync (
    .clk (pclk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  taa_sync u_bist_ack_sync (
    .clk (pclk),
    .d   (bist_ack),
    .q   (bist_ack_seen)
  );

  taa_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic [9:0]  word;
  logic        respond;
  logic        access;
  logic        set_register;
  logic        commit_pending;
  logic        commit_write;
  logic        write_error;
  logic        write_taken;
  logic        write_ok;
  logic        ready_done;
  logic [31:0] read_value;

  logic [1:0]  irq;
  logic [1:0]  irq_mask;
  logic [15:0] status_frames;
  logic [31:0] status_fill_stalls;
  logic [3:0]  status_flags;
  logic [4:0]  status_partition_done;
  logic [43:0] status_bist_done;
  logic [43:0] status_bist_fail;
  logic [1:0]  bist_wait;
  logic        bist_busy;
  logic        status_capture;
  logic        enable_written;

  // The access is seen here a cycle after the pins, and the response is
  // registered at the pins. psel still shows the access for a cycle after
  // it has ended, so ready_done, pready a cycle late, keeps it from being
  // answered a second time.
  assign word           = paddr[11:2];
  assign respond        = psel && !apb_pready && !ready_done;
  assign access         = psel && penable && ready_done;
  assign set_register   = (word[9:3] == 7'd1);
  assign commit_pending = commit_req || commit_ack_seen;
  assign commit_write   = (word == ADDR_CTRL) && pwdata[1];

  // A rejected CTRL write changes neither enable nor bist_start.
  assign write_error = pwrite && ((set_register && commit_pending)
                       || (commit_write && (commit_pending || core_rst_pclk)));

  // status_flags holds BIST failed, BIST done, BIST active and frame active.
  // Until two snapshots have arrived after the start was taken, the copy of
  // the core status may predate it, so the run is reported as active here.
  assign bist_busy = status_flags[1] || bist_req || bist_ack_seen || (bist_wait != 2'd0);

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {31'd0, enable_written};
      ADDR_STATUS:        read_value = {26'd0, core_rst_pclk, status_flags[3] && !bist_busy,
                                        status_flags[2] && !bist_busy, bist_busy,
                                        status_flags[0], commit_pending};
      ADDR_IRQ:           read_value = {30'd0, irq};
      ADDR_IRQ_MASK:      read_value = {30'd0, irq_mask};
      ADDR_FRAMES:        read_value = {16'd0, status_frames};
      ADDR_FILL_STALLS:   read_value = status_fill_stalls;
      ADDR_GEOMETRY:      read_value = {4'd0, set_height, 12'd0, set_stripes};
      ADDR_HIST_BASE_L:   read_value = set_hist_base_l;
      ADDR_HIST_BASE_R:   read_value = set_hist_base_r;
      ADDR_RESULT_BASE_L: read_value = set_result_base_l;
      ADDR_RESULT_BASE_R: read_value = set_result_base_r;
      ADDR_PITCH:         read_value = {16'd0, set_pitch};
      ADDR_DISPARITY:     read_value = {set_depth_tol, set_disp_scale};
      ADDR_RESOLVE:       read_value = {23'd0, set_history_en, set_alpha};
      ADDR_BIST_DONE0:    read_value = status_bist_done[31:0];
      ADDR_BIST_DONE1:    read_value = {20'd0, status_bist_done[43:32]};
      ADDR_BIST_FAIL0:    read_value = status_bist_fail[31:0];
      ADDR_BIST_FAIL1:    read_value = {20'd0, status_bist_fail[43:32]};
      default:            read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bus response
  // ---------------------------------------------------------------------------

  assign pready_next  = respond;
  assign pslverr_next = respond && write_error;
  assign prdata_next  = (respond && !pwrite) ? read_value : 32'd0;

  // write_ok is held from the response until the access ends
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      write_ok   <= 1'b0;
      ready_done <= 1'b0;
    end else begin
      if (respond) begin
        write_ok <= pwrite && !write_error;
      end
      ready_done <= apb_pready;
    end
  end

  assign write_taken = access && pwrite && write_ok;

  // ---------------------------------------------------------------------------
  // Configuration set
  // ---------------------------------------------------------------------------

  // Kept through an APB reset, so these registers have no reset. Each
  // register of the set is clocked only when it is written.
  localparam int SET_REGISTERS = 8;

  logic [SET_REGISTERS-1:0] set_clk;

  for (genvar index = 0; index < SET_REGISTERS; index++) begin : g_set_gate
    taa_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write_taken && (word == ADDR_GEOMETRY + 10'(index))),
      .test_enable (test_scan_en),
      .gclk        (set_clk[index])
    );
  end

  always_ff @(posedge set_clk[0]) begin
    set_stripes <= pwdata[3:0];
    set_height  <= pwdata[27:16];
  end

  always_ff @(posedge set_clk[1]) set_hist_base_l   <= pwdata;
  always_ff @(posedge set_clk[2]) set_hist_base_r   <= pwdata;
  always_ff @(posedge set_clk[3]) set_result_base_l <= pwdata;
  always_ff @(posedge set_clk[4]) set_result_base_r <= pwdata;
  always_ff @(posedge set_clk[5]) set_pitch         <= pwdata[15:0];

  always_ff @(posedge set_clk[6]) begin
    set_disp_scale <= pwdata[15:0];
    set_depth_tol  <= pwdata[31:16];
  end

  always_ff @(posedge set_clk[7]) begin
    set_alpha      <= pwdata[7:0];
    set_history_en <= pwdata[8];
  end

  // Stripe rows for the slices, settled long before any commit can follow
  always_ff @(posedge pclk) begin
    set_rows <= {12'd0, set_stripes} * {4'd0, set_height};
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (apb_rst || core_rst_pclk) begin
      enable_written <= 1'b0;
      commit_req     <= 1'b0;
      bist_req       <= 1'b0;
    end else begin
      if (write_taken && (word == ADDR_CTRL)) begin
        enable_written <= pwdata[0];
      end

      if (write_taken && commit_write) begin
        commit_req <= 1'b1;
      end else if (commit_ack_seen) begin
        commit_req <= 1'b0;
      end

      // A start during a run is ignored.
      if (write_taken && (word == ADDR_CTRL) && pwdata[2] && !bist_busy) begin
        bist_req <= 1'b1;
      end else if (bist_ack_seen) begin
        bist_req <= 1'b0;
      end
    end
  end

  // Enable and commit cross on separate synchronizers, so the core could see
  // an enable before the commit written with it. The enable sent to the core
  // rises only once no commit is pending and falls at once.
  always_ff @(posedge pclk) begin
    if (apb_rst || core_rst_pclk) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_written && (enable || !commit_pending);
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------

  assign status_capture = status_req_seen && !status_ack;

  always_ff @(posedge pclk) begin
    if (apb_rst || core_rst_pclk) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_seen) begin
      status_ack <= 1'b0;
    end
  end

  logic copy_clk;

  taa_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (apb_rst || core_rst_pclk || status_capture),
    .test_enable (test_scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (apb_rst || core_rst_pclk) begin
      status_frames         <= 16'd0;
      status_fill_stalls    <= 32'd0;
      status_flags          <= 4'd0;
      status_partition_done <= 5'd0;
      status_bist_fail      <= 44'd0;
    end else begin
      status_frames         <= hold_frames;
      status_fill_stalls    <= hold_fill_stalls;
      status_flags          <= hold_flags;
      status_partition_done <= hold_bist_done;
      status_bist_fail      <= hold_bist_fail;
    end
  end

  // Done flags by macro number
  for (genvar slice = 0; slice < 4; slice++) begin : g_done
    assign status_bist_done[9*slice +: 9] = {9{status_partition_done[slice]}};
  end
  assign status_bist_done[43:36] = {8{status_partition_done[4]}};

  always_ff @(posedge pclk) begin
    if (apb_rst || core_rst_pclk) begin
      bist_wait <= 2'd0;
    end else if (bist_req && bist_ack_seen) begin
      bist_wait <= 2'd2;
    end else if (status_capture && (bist_wait != 2'd0)) begin
      bist_wait <= bist_wait - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = status_capture ? hold_events : 2'd0;
  assign irq_clear = (write_taken && (word == ADDR_IRQ)) ? pwdata[1:0] : 2'd0;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      irq      <= 2'd0;
      irq_mask <= 2'd0;
      apb_irq  <= 1'b0;
    end else begin
      irq <= (irq & ~irq_clear) | irq_set;
      if (write_taken && (word == ADDR_IRQ_MASK)) begin
        irq_mask <= pwdata[1:0];
      end
      apb_irq <= |(irq & irq_mask);
    end
  end

endmodule

// ===========================================================================
// taa_reproj.sv : reprojection partition
// ===========================================================================

module taa_reproj #(
  localparam int SCAN_CHAINS = 23
) (
  input  logic         clk,
  input  logic         rst,

  // Lane 0 and slice 0
  input  logic         dm0_valid,
  input  logic [63:0]  dm0_data,
  input  logic         dm0_sof,
  output logic         dm0_credit,
  output logic         cmd0_valid,
  output logic [47:0]  cmd0_data,
  input  logic         cmd0_credit,

  // Lane 1 and slice 1
  input  logic         dm1_valid,
  input  logic [63:0]  dm1_data,
  input  logic         dm1_sof,
  output logic         dm1_credit,
  output logic         cmd1_valid,
  output logic [47:0]  cmd1_data,
  input  logic         cmd1_credit,

  // Lane 2 and slice 2
  input  logic         dm2_valid,
  input  logic [63:0]  dm2_data,
  input  logic         dm2_sof,
  output logic         dm2_credit,
  output logic         cmd2_valid,
  output logic [47:0]  cmd2_data,
  input  logic         cmd2_credit,

  // Lane 3 and slice 3
  input  logic         dm3_valid,
  input  logic [63:0]  dm3_data,
  input  logic         dm3_sof,
  output logic         dm3_credit,
  output logic         cmd3_valid,
  output logic [47:0]  cmd3_data,
  input  logic         cmd3_credit,

  // Configuration
  input  logic [3:0]   cfg_stripes,
  input  logic [11:0]  cfg_height,
  input  logic [15:0]  cfg_disp_scale,
  input  logic [15:0]  cfg_depth_tol,
  input  logic         cfg_history_en,

  // Memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,

  // Scan
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  output logic [SCAN_CHAINS-1:0] test_scan_out
);

  // Lanes 2 and 3 reach reprojection through a second register stage in
  // the top, so their intakes hold twelve transfers for the longer credit
  // loop.
  localparam int DM_ENTRIES [4] = '{8, 8, 12, 12};

  logic [3:0]         dm_valid;
  logic [3:0][63:0]   dm_data;
  logic [3:0]         dm_sof;
  logic [3:0]         dm_credit;
  logic [3:0]         cmd_valid;
  logic [3:0][47:0]   cmd_data;
  logic [3:0]         cmd_credit;

  logic               rst_q;
  logic [3:0]         dm_valid_q;
  logic [3:0][63:0]   dm_data_q;
  logic [3:0]         dm_sof_q;
  logic [3:0]         cmd_credit_q;
  logic [3:0]         stripes_q;
  logic [11:0]        height_q;
  logic [15:0]        disp_scale_q;
  logic [15:0]        depth_tol_q;
  logic               history_en_q;
  logic               bist_start_q;

  logic [17:1][16:0]  threshold;
  logic               threshold_ready;
  logic [11:0]        height_max;
  logic [11:0]        height_max_less;
  logic [3:0]         stripe_max;

  logic [3:0][1:0]        ram_ce;
  logic [3:0][1:0]        ram_we;
  logic [3:0][1:0][7:0]   ram_addr;
  logic [3:0][1:0][127:0] ram_wdata;
  logic [3:0][1:0][127:0] ram_rdata;

  logic               bist_running;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [1:0]         bist_pattern;
  logic               bist_check;
  logic               bist_clear;
  logic [7:0]         macro_fail;

  // ---------------------------------------------------------------------------
  // Lane and link ports
  // ---------------------------------------------------------------------------

  assign dm_valid   = {dm3_valid, dm2_valid, dm1_valid, dm0_valid};
  assign dm_data    = {dm3_data, dm2_data, dm1_data, dm0_data};
  assign dm_sof     = {dm3_sof, dm2_sof, dm1_sof, dm0_sof};
  assign cmd_credit = {cmd3_credit, cmd2_credit, cmd1_credit, cmd0_credit};

  assign {dm3_credit, dm2_credit, dm1_credit, dm0_credit} = dm_credit;
  assign {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid} = cmd_valid;
  assign {cmd3_data, cmd2_data, cmd1_data, cmd0_data}     = cmd_data;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dm_valid_q   <= 4'd0;
      cmd_credit_q <= 4'd0;
      bist_start_q <= 1'b0;
    end else begin
      dm_valid_q   <= dm_valid;
      cmd_credit_q <= cmd_credit;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    dm_data_q <= dm_data;
    dm_sof_q  <= dm_sof;
  end

  // The active set changes only at frame start, before the lanes' first
  // transfers arrive, so these registers need no enable.
  always_ff @(posedge clk) begin
    stripes_q       <= cfg_stripes;
    height_q        <= cfg_height;
    disp_scale_q    <= cfg_disp_scale;
    depth_tol_q     <= cfg_depth_tol;
    history_en_q    <= cfg_history_en;
    height_max      <= height_q - 12'd1;
    height_max_less <= height_q - 12'd2;
    stripe_max      <= stripes_q - 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Disparity thresholds
  // ---------------------------------------------------------------------------

  taa_reproj_threshold u_threshold (
    .clk          (clk),
    .rst          (rst_q),
    .test_scan_en (test_scan_en),
    .disp_scale   (disp_scale_q),
    .ready        (threshold_ready),
    .threshold    (threshold)
  );

  // ---------------------------------------------------------------------------
  // Bands
  // ---------------------------------------------------------------------------

  for (genvar band = 0; band < 4; band++) begin : g_band
    taa_reproj_band #(
      .BAND       (band),
      .DM_ENTRIES (DM_ENTRIES[band])
    ) u_band (
      .clk             (clk),
      .rst             (rst_q),
      .test_scan_en    (test_scan_en),
      .dm_valid        (dm_valid_q[band]),
      .dm_data         (dm_data_q[band]),
      .dm_sof          (dm_sof_q[band]),
      .dm_credit       (dm_credit[band]),
      .cmd_valid       (cmd_valid[band]),
      .cmd_data        (cmd_data[band]),
      .cmd_credit      (cmd_credit_q[band]),
      .height_max      (height_max),
      .height_max_less (height_max_less),
      .stripe_max      (stripe_max),
      .threshold       (threshold),
      .threshold_ready (threshold_ready),
      .depth_tol       (depth_tol_q),
      .history_en      (history_en_q),
      .ram_ce          (ram_ce[band]),
      .ram_we          (ram_we[band]),
      .ram_addr        (ram_addr[band]),
      .ram_wdata       (ram_wdata[band]),
      .ram_rdata       (ram_rdata[band])
    );
  end

  // ---------------------------------------------------------------------------
  // Row stores
  // ---------------------------------------------------------------------------

  taa_sram_256x128 u_ram_b0_l (
    .clk          (clk),
    .ce           (ram_ce[0][0]),
    .we           (ram_we[0][0]),
    .addr         (ram_addr[0][0]),
    .wdata        (ram_wdata[0][0]),
    .rdata        (ram_rdata[0][0]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[0])
  );

  taa_sram_256x128 u_ram_b0_r (
    .clk          (clk),
    .ce           (ram_ce[0][1]),
    .we           (ram_we[0][1]),
    .addr         (ram_addr[0][1]),
    .wdata        (ram_wdata[0][1]),
    .rdata        (ram_rdata[0][1]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[1])
  );

  taa_sram_256x128 u_ram_b1_l (
    .clk          (clk),
    .ce           (ram_ce[1][0]),
    .we           (ram_we[1][0]),
    .addr         (ram_addr[1][0]),
    .wdata        (ram_wdata[1][0]),
    .rdata        (ram_rdata[1][0]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[2])
  );

  taa_sram_256x128 u_ram_b1_r (
    .clk          (clk),
    .ce           (ram_ce[1][1]),
    .we           (ram_we[1][1]),
    .addr         (ram_addr[1][1]),
    .wdata        (ram_wdata[1][1]),
    .rdata        (ram_rdata[1][1]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[3])
  );

  taa_sram_256x128 u_ram_b2_l (
    .clk          (clk),
    .ce           (ram_ce[2][0]),
    .we           (ram_we[2][0]),
    .addr         (ram_addr[2][0]),
    .wdata        (ram_wdata[2][0]),
    .rdata        (ram_rdata[2][0]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[4])
  );

  taa_sram_256x128 u_ram_b2_r (
    .clk          (clk),
    .ce           (ram_ce[2][1]),
    .we           (ram_we[2][1]),
    .addr         (ram_addr[2][1]),
    .wdata        (ram_wdata[2][1]),
    .rdata        (ram_rdata[2][1]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[5])
  );

  taa_sram_256x128 u_ram_b3_l (
    .clk          (clk),
    .ce           (ram_ce[3][0]),
    .we           (ram_we[3][0]),
    .addr         (ram_addr[3][0]),
    .wdata        (ram_wdata[3][0]),
    .rdata        (ram_rdata[3][0]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[6])
  );

  taa_sram_256x128 u_ram_b3_r (
    .clk          (clk),
    .ce           (ram_ce[3][1]),
    .we           (ram_we[3][1]),
    .addr         (ram_addr[3][1]),
    .wdata        (ram_wdata[3][1]),
    .rdata        (ram_rdata[3][1]),
    .bist_sel     (bist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[7])
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  // Fail bit 2b + e is band b, eye e.
  taa_mbist #(
    .MACROS (8)
  ) u_mbist (
    .clk          (clk),
    .rst          (rst_q),
    .start        (bist_start_q),
    .running      (bist_running),
    .done         (bist_done),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .macro_fail   (macro_fail),
    .fail         (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs.
  logic unused_test;
  assign unused_test   = test_mode ^ (^test_scan_in);
  assign test_scan_out = '0;

endmodule

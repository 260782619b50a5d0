// ===========================================================================
// taa_slice_history.sv : eight history banks behind their collars
// ===========================================================================

module taa_slice_history (
  input  logic             clk,

  input  logic [7:0]       bank_ce,
  input  logic [7:0]       bank_we,
  input  logic [7:0][7:0]  bank_address,
  input  logic [7:0][63:0] bank_wdata,
  output logic [7:0][63:0] bank_rdata,

  // March test
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic [7:0]       bist_fail
);

  // Bank k holds {eye, slot parity, word-column parity} = k

  taa_sram_256x64 u_bank0 (
    .clk          (clk),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_address[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  taa_sram_256x64 u_bank1 (
    .clk          (clk),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_address[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  taa_sram_256x64 u_bank2 (
    .clk          (clk),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_address[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  taa_sram_256x64 u_bank3 (
    .clk          (clk),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_address[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  taa_sram_256x64 u_bank4 (
    .clk          (clk),
    .ce           (bank_ce[4]),
    .we           (bank_we[4]),
    .addr         (bank_address[4]),
    .wdata        (bank_wdata[4]),
    .rdata        (bank_rdata[4]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  taa_sram_256x64 u_bank5 (
    .clk          (clk),
    .ce           (bank_ce[5]),
    .we           (bank_we[5]),
    .addr         (bank_address[5]),
    .wdata        (bank_wdata[5]),
    .rdata        (bank_rdata[5]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  taa_sram_256x64 u_bank6 (
    .clk          (clk),
    .ce           (bank_ce[6]),
    .we           (bank_we[6]),
    .addr         (bank_address[6]),
    .wdata        (bank_wdata[6]),
    .rdata        (bank_rdata[6]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  taa_sram_256x64 u_bank7 (
    .clk          (clk),
    .ce           (bank_ce[7]),
    .we           (bank_we[7]),
    .addr         (bank_address[7]),
    .wdata        (bank_wdata[7]),
    .rdata        (bank_rdata[7]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

endmodule

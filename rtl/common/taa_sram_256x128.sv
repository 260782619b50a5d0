// ===========================================================================
// taa_sram_256x128.sv : BIST collar for fakeram_256x128
// ===========================================================================

module taa_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 128;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] bist_word;
  logic             check_valid;
  logic             check_odd;
  logic [1:0]       check_pattern;
  logic [WIDTH-1:0] expected;

  // ---------------------------------------------------------------------------
  // Test pattern
  // ---------------------------------------------------------------------------

  // bist_pattern is {checker, invert}. Checkerboard bit j is j[0] ^ addr[0].
  assign bist_word = {WIDTH{bist_pattern[0]}} ^ ({(WIDTH/2){~bist_addr[0], bist_addr[0]}} & {WIDTH{bist_pattern[1]}});

  // ---------------------------------------------------------------------------
  // Input mux and macro
  // ---------------------------------------------------------------------------

  assign macro_ce    = bist_sel ? bist_ce   : ce;
  assign macro_we    = bist_sel ? bist_we   : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_word : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  // check_valid has no reset because the collar has no reset port. It follows
  // bist_check, which the controller holds low from reset.
  always_ff @(posedge clk) begin
    check_valid   <= bist_check;
    check_odd     <= bist_addr[0];
    check_pattern <= bist_pattern;
  end

  assign expected = {WIDTH{check_pattern[0]}} ^ ({(WIDTH/2){~check_odd, check_odd}} & {WIDTH{check_pattern[1]}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_valid && (rdata != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

// ===========================================================================
// taa_reproj_store_port.sv : row store access arbiter and read capture
// ===========================================================================

module taa_reproj_store_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_en,

  // Requesters
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         dilate_request,
  input  logic [7:0]   dilate_addr,
  output logic         dilate_grant,
  input  logic         window_request,
  input  logic [7:0]   window_addr,
  input  logic         window_urgent,
  output logic         window_grant,

  // Collar functional port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // Read data, two cycles after the grant
  output logic [127:0] read_data
);

  logic read_issued;
  logic capture_clk;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // The intake yields to an urgent window read, so a write always wins here.
  // The window goes before dilation only when urgent.
  assign dilate_grant = !write && dilate_request && !(window_urgent && window_request);
  assign window_grant = !write && window_request && !(dilate_request && !window_urgent);

  assign ram_ce    = write || dilate_grant || window_grant;
  assign ram_we    = write;
  assign ram_addr  = write ? write_addr : (dilate_grant ? dilate_addr : window_addr);
  assign ram_wdata = write_data;

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= dilate_grant || window_grant;
    end
  end

  taa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_rdata;
  end

endmodule

// ===========================================================================
// taa_reproj_sender.sv : credited command link sender
// ===========================================================================

module taa_reproj_sender #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,

  // Last pipeline stage
  input  logic        command_valid,
  input  logic [47:0] command,
  output logic        ready,

  // Link, cmd_credit after its port register
  output logic        cmd_valid,
  output logic [47:0] cmd_data,
  input  logic        cmd_credit
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] credits;
  logic                  send;
  logic                  data_clk;

  assign ready = credits != '0;
  assign send  = command_valid && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits   <= COUNT_BITS'(CREDITS);
      cmd_valid <= 1'b0;
    end else begin
      credits   <= credits - COUNT_BITS'(send) + COUNT_BITS'(cmd_credit);
      cmd_valid <= send;
    end
  end

  taa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= command;
  end

endmodule

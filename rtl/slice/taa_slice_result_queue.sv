// ===========================================================================
// taa_slice_result_queue.sv : resolved pixel queue and credited sender
// ===========================================================================

module taa_slice_result_queue #(
  parameter int DEPTH   = 16,
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,

  input  logic        push,
  input  logic [31:0] push_data,

  // Result link
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_credit,

  output logic        sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Entry store
  // ---------------------------------------------------------------------------

  logic [31:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] value;

    taa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (test_scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Credited sender
  // ---------------------------------------------------------------------------

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  assign sent = (count != '0) && (credits != '0);

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= CREDIT_BITS'(CREDITS);
      credit_return <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (sent)
        read_pointer <= read_pointer + 1'b1;
      count         <= count + COUNT_BITS'(push) - COUNT_BITS'(sent);
      credits       <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(sent);
      credit_return <= result_credit;
      result_valid  <= sent;
    end

  always_ff @(posedge clk)
    result_data <= entry[read_pointer];

endmodule

// ===========================================================================
// taa_mbist.sv : March C- memory BIST controller
// ===========================================================================

module taa_mbist #(
  parameter int MACROS = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              running,
  output logic              done,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic [1:0]        bist_pattern,
  output logic              bist_check,
  output logic              bist_clear,
  input  logic [MACROS-1:0] macro_fail,
  output logic [MACROS-1:0] fail
);

  // Elements of March C-, each run once per background:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // The bus registers below always hold the operation of the current cycle.

  logic [2:0] element;
  logic       second_op;
  logic       background;
  logic       invert;
  logic [1:0] flush;

  logic       launch;
  logic       descending;
  logic       paired;
  logic       last_address;
  logic       address_done;
  logic       element_done;
  logic       march_done;

  logic       issue_next;
  logic [2:0] element_next;
  logic       second_op_next;
  logic       background_next;
  logic [7:0] addr_next;
  logic       write_next;
  logic       invert_next;

  assign bist_pattern = {background, invert};

  // ---------------------------------------------------------------------------
  // Sequence position
  // ---------------------------------------------------------------------------

  assign launch       = start && !running;
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign paired       = (element != 3'd0) && (element != 3'd5);
  assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign address_done = !paired || second_op;
  assign element_done = address_done && last_address;
  assign march_done   = element_done && (element == 3'd5) && background;

  always_comb begin
    issue_next      = bist_ce;
    element_next    = element;
    second_op_next  = second_op;
    background_next = background;
    addr_next       = bist_addr;

    if (launch) begin
      issue_next      = 1'b1;
      element_next    = 3'd0;
      second_op_next  = 1'b0;
      background_next = 1'b0;
      addr_next       = 8'd0;
    end else if (bist_ce) begin
      if (march_done) begin
        issue_next = 1'b0;
      end else if (element_done) begin
        element_next    = (element == 3'd5) ? 3'd0 : element + 3'd1;
        second_op_next  = 1'b0;
        background_next = background ^ (element == 3'd5);
        // Elements 3 and 4 run downwards and start at the top address.
        addr_next       = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
      end else if (address_done) begin
        second_op_next  = 1'b0;
        addr_next       = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end else begin
        second_op_next  = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  // Writes store the complement of the background in elements 1 and 3. Reads
  // expect it in elements 2 and 4.
  always_comb begin
    write_next = (element_next == 3'd0) || second_op_next;
    if (second_op_next) begin
      invert_next = (element_next == 3'd1) || (element_next == 3'd3);
    end else begin
      invert_next = (element_next == 3'd2) || (element_next == 3'd4);
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  // bist_clear is held high through reset so that the collars' sticky flags,
  // which have no reset of their own, are cleared before any run.
  // running and done change two cycles after the last read, once that read's
  // compare has reached fail.
  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      done       <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b1;
      flush      <= 2'd0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      background <= 1'b0;
      invert     <= 1'b0;
      bist_addr  <= 8'd0;
    end else begin
      bist_clear <= launch;
      bist_ce    <= issue_next;
      bist_we    <= issue_next && write_next;
      bist_check <= issue_next && !write_next;
      element    <= element_next;
      second_op  <= second_op_next;
      background <= background_next;
      invert     <= invert_next;
      bist_addr  <= addr_next;

      if (launch) begin
        running <= 1'b1;
        done    <= 1'b0;
      end else if (flush == 2'd1) begin
        running <= 1'b0;
        done    <= 1'b1;
      end

      if (bist_ce && march_done) begin
        flush <= 2'd2;
      end else if (flush != 2'd0) begin
        flush <= flush - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fail flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    fail <= macro_fail;
  end

endmodule

// =============================================================================
// taa_tb_apb_master.sv : APB master for the system testbench
// =============================================================================

// Bench processes drive on one clock edge and sample on the other, so
// blocking assignments in clocked processes are intended. Declarations carry
// their start values because gate-level runs fill the rest at random.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module taa_tb_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 64;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_SETUP  = 1;
  localparam int PHASE_ACCESS = 2;

  // ---------------------------------------------------------------------------
  // Request mailbox
  // ---------------------------------------------------------------------------

  bit          request       = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_addr  = '0;
  logic [31:0] request_data  = '0;
  bit          done          = 1'b0;
  logic [31:0] response_data = '0;
  int          response      = 0;
  int          phase         = PHASE_IDLE;
  int          waited        = 0;
  int      transfers     = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // ---------------------------------------------------------------------------
  // Bus phases
  // ---------------------------------------------------------------------------

  // Signals change on the falling edge only. A request posted in the cycle
  // that completes a transfer starts at the next falling edge, so transfers
  // can run back to back.
  always @(negedge pclk) begin
    if (phase == PHASE_SETUP) begin
      penable = 1'b1;
      phase   = PHASE_ACCESS;
    end else if (phase == PHASE_IDLE) begin
      if (request) begin
        request = 1'b0;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = request_write;
        paddr   = request_addr;
        pwdata  = request_write ? request_data : $urandom();
        waited  = 0;
        phase   = PHASE_SETUP;
      end else begin
        psel    = 1'b0;
        penable = 1'b0;
      end
    end
  end

  always @(posedge pclk) begin
    if (phase == PHASE_ACCESS) begin
      if (pready) begin
        response_data = prdata;
        response      = pslverr ? 1 : 0;
        transfers     = transfers + 1;
        phase         = PHASE_IDLE;
        done          = 1'b1;
      end else begin
        waited = waited + 1;
        if (waited > TIMEOUT_CYCLES) begin
          response = 2;
          phase    = PHASE_IDLE;
          done     = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer task
  // ---------------------------------------------------------------------------

  // status: 0 OKAY, 1 PSLVERR, 2 no pready within the timeout
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] read_data, output int status);
    request_write = write;
    request_addr  = addr;
    request_data  = data;
    done          = 1'b0;
    request       = 1'b1;
    wait (done);
    done      = 1'b0;
    read_data = response_data;
    status    = response;
  endtask

endmodule

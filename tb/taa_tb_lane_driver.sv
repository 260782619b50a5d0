// =============================================================================
// taa_tb_lane_driver.sv : render lane driver for the system testbench
// =============================================================================

// Bench processes drive on one clock edge and sample on the other, so
// blocking assignments in clocked processes are intended. Declarations carry
// their start values because gate-level runs fill the rest at random.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module taa_tb_lane_driver #(
  parameter int LANE  = 0,
  parameter int DEPTH = 32768
) (
  input  logic         clk,
  input  int           limit,
  input  int           gap_pct,
  input  int           restart_index,
  input  int           restart_count,
  input  logic [1:0]   frame_offset,
  output int           next,
  output int           sent,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data,
  output logic         sof,
  output logic [1:0]   frame
);

  // One line a transfer: {1'b0, frame[1:0], sof, data[127:0]}
  logic [131:0] words [DEPTH];

  int  count        = 0;
  int  restart_seen = 0;
  bit  accepted     = 1'b0;

  initial begin
    next  = 0;
    sent  = 0;
    valid = 1'b0;
    data  = '0;
    sof   = 1'b0;
    frame = '0;
  end

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  task automatic load(input string folder, input int transfers);
    string path;
    path = $sformatf("%s/lane%0d.hex", folder, LANE);
    if (transfers > DEPTH) begin
      $display("BENCH FAIL: lane %0d: %0d transfers exceed the driver depth %0d", LANE, transfers, DEPTH);
      $finish;
      forever #1000;
    end
    $readmemh(path, words, 0, transfers - 1);
    count = transfers;
  endtask

  // ---------------------------------------------------------------------------
  // Offer and handshake
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (valid && ready) begin
      accepted = 1'b1;
      next     = next + 1;
      sent     = sent + 1;
    end
  end

  // An offer is held until it is taken. The testbench restarts a lane only
  // while the lane is idle or while the core is in reset.
  always @(negedge clk) begin
    if (restart_count != restart_seen) begin
      restart_seen = restart_count;
      next         = restart_index;
      valid        = 1'b0;
      accepted     = 1'b0;
    end

    if (!valid || accepted) begin
      accepted = 1'b0;
      if (next < count && next < limit && $urandom_range(99) >= gap_pct) begin
        valid = 1'b1;
        data  = words[next][127:0];
        sof   = words[next][128];
        frame = words[next][130:129] + frame_offset;
      end else begin
        valid = 1'b0;
        data  = {4{$urandom()}};
        sof   = 1'($urandom_range(1));
        frame = 2'($urandom_range(3));
      end
    end
  end

endmodule

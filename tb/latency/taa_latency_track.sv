// =============================================================================
// taa_latency_track.sv : command to blend latency of one slice
// =============================================================================

`timescale 1ns/1ps

// Samples on the falling edge, so every value read is the one loaded by the
// rising edge before it and edge numbers need no race rules.
/* verilator lint_off BLKSEQ */

module taa_latency_track #(
  parameter int SLICE = 0
) (
  input logic       clk,
  input logic       sent,
  input logic [1:0] footprints,
  input logic       issued,
  input logic       blended
);

  typedef struct {
    int         sent_edge;
    int         issue_edge;
    logic [1:0] footprints;
  } command_t;

  int       edge_number = 0;
  command_t waiting_issue [$];
  command_t waiting_blend [$];
  command_t command;
  int       latency;
  int       queue_cycles;
  int       measured   = 0;
  int       filtered   = 0;
  int       bypassed   = 0;
  int       unmatched  = 0;
  int       first      = -1;
  int       fastest    = 0;
  int       slowest    = 0;
  int       wait_least = 0;
  int       pipe_least = 0;
  int       pipe_most  = 0;

  always @(posedge clk) edge_number = edge_number + 1;

  // Commands stay in order from the sender to the blend, so the nth command
  // sent is the nth issued and the nth to reach the blend input.
  always @(negedge clk) begin
    if (sent === 1'b1) begin
      command.sent_edge  = edge_number;
      command.issue_edge = -1;
      command.footprints = footprints;
      waiting_issue.push_back(command);
    end

    if (issued === 1'b1) begin
      if (waiting_issue.size() == 0) begin
        unmatched = unmatched + 1;
      end else begin
        command = waiting_issue.pop_front();
        command.issue_edge = edge_number;
        waiting_blend.push_back(command);
      end
    end

    if (blended === 1'b1) begin
      if (waiting_blend.size() == 0) begin
        unmatched = unmatched + 1;
      end else begin
        command      = waiting_blend.pop_front();
        latency      = edge_number - command.sent_edge;
        queue_cycles = command.issue_edge - command.sent_edge;
        if (first < 0) first = latency;
        if (measured == 0 || latency - queue_cycles < pipe_least) pipe_least = latency - queue_cycles;
        if (measured == 0 || latency - queue_cycles > pipe_most) pipe_most = latency - queue_cycles;
        if (measured == 0 || queue_cycles < wait_least) wait_least = queue_cycles;
        measured = measured + 1;

        // Filtered history needs a valid footprint. Edge 2 is the issue
        // register through the queue bypass, so 2 means an empty queue.
        if (command.footprints != 2'b00) begin
          if (filtered == 0 || latency < fastest) fastest = latency;
          if (filtered == 0 || latency > slowest) slowest = latency;
          filtered = filtered + 1;
          if (queue_cycles == 2) bypassed = bypassed + 1;
        end
      end
    end
  end

  final begin
    $display("LATENCY slice %0d: %0d commands, %0d with a footprint, %0d through an empty queue, %0d unmatched",
             SLICE, measured, filtered, bypassed, unmatched);
    $display("LATENCY slice %0d: command register to issue at least %0d cycles, issue register to blend input %0d to %0d",
             SLICE, wait_least, pipe_least, pipe_most);
    $display("LATENCY slice %0d: first command %0d cycles, with a footprint %0d to %0d cycles",
             SLICE, first, fastest, slowest);
    if (filtered > 0) $display("FIGURE latency_cycles %0d slice%0d", fastest, SLICE);
  end

endmodule

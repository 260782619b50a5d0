// ===========================================================================
// taa_top_bist.sv : memory BIST sequencer for all partitions
// ===========================================================================

module taa_top_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_req,
  output logic        bist_ack,
  input  logic        frame_active,
  output logic        bist_start,
  input  logic [4:0]  partition_done,
  input  logic [35:0] slice_fail,
  input  logic [7:0]  reproj_fail,
  output logic        bist_hold,
  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_failed,
  output logic        bist_event,
  output logic [43:0] fail_flags
);

  logic       req_seen;
  logic       pending;
  logic       running;
  logic [2:0] settle;

  taa_sync u_req_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (req_seen)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The partitions' done flags still show the previous run for a few cycles
  // after the start pulse, so they are ignored until settle has run out.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ack   <= 1'b0;
      pending    <= 1'b0;
      running    <= 1'b0;
      bist_start <= 1'b0;
      bist_done  <= 1'b0;
      bist_event <= 1'b0;
      settle     <= 3'd0;
    end else begin
      bist_start <= 1'b0;
      bist_event <= 1'b0;

      if (req_seen && !bist_ack) begin
        bist_ack <= 1'b1;
        if (!pending && !running) begin
          pending <= 1'b1;
        end
      end else if (!req_seen) begin
        bist_ack <= 1'b0;
      end

      if (pending && !frame_active) begin
        pending    <= 1'b0;
        running    <= 1'b1;
        bist_start <= 1'b1;
        bist_done  <= 1'b0;
        settle     <= 3'd7;
      end else if (running) begin
        if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end else if (&partition_done) begin
          running    <= 1'b0;
          bist_done  <= 1'b1;
          bist_event <= 1'b1;
        end
      end
    end
  end

  assign bist_hold   = pending || running;
  assign bist_active = pending || running;

  // ---------------------------------------------------------------------------
  // Macro numbering
  // ---------------------------------------------------------------------------

  // Slice i owns macros 9i to 9i+8 and reprojection owns 36 to 43, so the
  // fail flags concatenate in partition order. Done flags are expanded to
  // macros in the register file.
  assign fail_flags  = {reproj_fail, slice_fail};
  assign bist_failed = |fail_flags;

endmodule

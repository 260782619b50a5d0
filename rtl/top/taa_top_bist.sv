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
  output logic [43:0] fail_flags,
  output logic [4:0]  done_flags
);

  logic        req_seen;
  logic        pending;
  logic        running;
  logic [3:0]  settle;
  logic [4:0]  done_arrived;
  logic [35:0] slice_fail_arrived;
  logic [7:0]  reproj_fail_arrived;

  taa_sync u_req_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (req_seen)
  );

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  // The flags come over their routes' stages and are registered here first.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_arrived        <= 5'd0;
      slice_fail_arrived  <= 36'd0;
      reproj_fail_arrived <= 8'd0;
    end else begin
      done_arrived        <= partition_done;
      slice_fail_arrived  <= slice_fail;
      reproj_fail_arrived <= reproj_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The partitions' done flags still show the previous run for a few cycles
  // after the start pulse, so they are ignored until settle has run out.
  // Slice 3 is the farthest: its start passes a source register and three
  // stages, and its flags three stages and the arrival register.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ack   <= 1'b0;
      pending    <= 1'b0;
      running    <= 1'b0;
      bist_start <= 1'b0;
      bist_done  <= 1'b0;
      bist_event <= 1'b0;
      settle     <= 4'd0;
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
        settle     <= 4'd13;
      end else if (running) begin
        if (settle != 4'd0) begin
          settle <= settle - 4'd1;
        end else if (&done_arrived) begin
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
  assign fail_flags  = {reproj_fail_arrived, slice_fail_arrived};
  assign bist_failed = |fail_flags;
  assign done_flags  = done_arrived;

endmodule

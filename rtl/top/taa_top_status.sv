// ===========================================================================
// taa_top_status.sv : core status snapshot for the APB domain
// ===========================================================================

module taa_top_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,
  input  logic [15:0] frames,
  input  logic [31:0] fill_stalls,
  input  logic        frame_active,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [4:0]  partition_done,
  input  logic [43:0] bist_fail_flags,
  input  logic        frame_event,
  input  logic        bist_event,
  output logic        status_req,
  input  logic        status_ack,
  output logic [15:0] hold_frames,
  output logic [31:0] hold_fill_stalls,
  output logic [3:0]  hold_flags,
  output logic [1:0]  hold_events,
  output logic [4:0]  hold_bist_done,
  output logic [43:0] hold_bist_fail
);

  logic       ack_seen;
  logic [1:0] pending_events;
  logic       snapshot;

  taa_sync u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Four-phase loop
  // ---------------------------------------------------------------------------

  // A new snapshot is taken only with both request and acknowledge low, so
  // the hold registers never change while the APB side may sample them.
  assign snapshot = !status_req && !ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (snapshot) begin
      status_req <= 1'b1;
    end else if (ack_seen) begin
      status_req <= 1'b0;
    end
  end

  logic hold_clk;

  taa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_frames      <= frames;
    hold_fill_stalls <= fill_stalls;
    hold_flags       <= {bist_failed, bist_done, bist_active, frame_active};
    hold_events      <= pending_events | {bist_event, frame_event};
    hold_bist_done   <= partition_done;
    hold_bist_fail   <= bist_fail_flags;
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_events <= 2'd0;
    end else if (snapshot) begin
      pending_events <= 2'd0;
    end else begin
      pending_events <= pending_events | {bist_event, frame_event};
    end
  end

endmodule

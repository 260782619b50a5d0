// ===========================================================================
// taa_top_frame.sv : frame gate, frame state and frame counters
// ===========================================================================

module taa_top_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        bist_hold,
  input  logic [3:0]  offer,
  input  logic [7:0]  offer_frame,
  input  logic        drained,
  input  logic [3:0]  stall_fill,
  output logic        frame_go,
  output logic [3:0]  discard,
  output logic        frame_active,
  output logic        frame_done,
  output logic [15:0] frames,
  output logic [31:0] fill_stalls
);

  // ---------------------------------------------------------------------------
  // Gate
  // ---------------------------------------------------------------------------

  logic       frame_start;
  logic [1:0] frame_number [4];
  logic       same_frame;
  logic [3:0] live;
  logic [3:0] discard_next;
  logic       go_next;
  logic [3:0] discard_sent;
  logic [3:0] discard_seen;
  logic [3:0] discard_wait [4];
  logic [3:0] offer_arrived;
  logic [7:0] offer_frame_arrived;

  // The lanes' offers arrive over a stage and are registered here before
  // any logic. Taken straight from the lanes, the gate's logic was spread
  // between them, and a decision went from the gate to lane 3 and back in
  // one cycle (-269 ps at top-grt-8).
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_arrived <= 4'd0;
    end else begin
      offer_arrived <= offer;
    end
    offer_frame_arrived <= offer_frame;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign frame_number[lane] = offer_frame_arrived[2*lane +: 2];
    assign discard_seen[lane] = |discard_wait[lane];
  end

  assign same_frame = (frame_number[1] == frame_number[0])
                      && (frame_number[2] == frame_number[0])
                      && (frame_number[3] == frame_number[0]);

  // A discard reaches the lane on the third edge, the lane drops its offer
  // on the next, and the offer's end is back here two edges later, so a
  // discarded lane still offers for five cycles after its discard. Its
  // offer is ignored in all of them, so it cannot count against the other
  // lanes or be discarded a second time.
  assign live = offer_arrived & ~discard & ~discard_sent & ~discard_seen;

  // A lane drops its sof when another held sof is one frame ahead, or two
  // ahead. Two apart is ambiguous modulo 4, so only the lane holding frame
  // 0 or 1 counts as behind, which keeps one side of the pair.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      discard_next[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        logic [1:0] ahead;
        ahead = frame_number[other] - frame_number[lane];
        if ((other != lane) && live[other]
            && ((ahead == 2'd1) || ((ahead == 2'd2) && !frame_number[lane][1]))) begin
          discard_next[lane] = live[lane];
        end
      end
    end
  end

  // frame_active rises with frame_go, which keeps the lanes' offers, still
  // high for several more cycles, from starting the frame twice.
  assign go_next = enable && (&offer_arrived) && same_frame && !(|discard) && !(|discard_sent)
                   && !(|discard_seen)
                   && !bist_hold && !frame_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_go     <= 1'b0;
      discard      <= 4'd0;
      discard_sent <= 4'd0;
    end else begin
      frame_go     <= go_next;
      discard      <= discard_next;
      discard_sent <= discard;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        discard_wait[lane] <= 4'd0;
      end else begin
        discard_wait[lane] <= {discard_wait[lane][2:0], discard_sent[lane]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // The result writer clears drained on the edge after its own frame start,
  // the third after frame_go, and the gate registers it on arrival. The
  // arrived flag still shows the previous frame until the fifth edge, so it
  // is ignored until then.
  logic       drained_arrived;
  logic [3:0] since_go;
  logic       drained_valid;

  assign drained_valid = drained_arrived && !frame_go && (since_go == 4'd0);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start     <= 1'b0;
      frame_active    <= 1'b0;
      frame_done      <= 1'b0;
      frames          <= 16'd0;
      drained_arrived <= 1'b0;
      since_go        <= 4'd0;
    end else begin
      frame_start     <= frame_go;
      frame_done      <= 1'b0;
      drained_arrived <= drained;
      since_go        <= {since_go[2:0], frame_go};
      if (go_next) begin
        frame_active <= 1'b1;
      end else if (frame_active && drained_valid) begin
        frame_active <= 1'b0;
        frame_done   <= 1'b1;
        frames       <= frames + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill stall count
  // ---------------------------------------------------------------------------

  logic [3:0]  stall_q;
  logic [31:0] stall_sum;
  logic [2:0]  stall_count;

  assign stall_count = {2'd0, stall_q[0]} + {2'd0, stall_q[1]} + {2'd0, stall_q[2]} + {2'd0, stall_q[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q     <= 4'd0;
      stall_sum   <= 32'd0;
      fill_stalls <= 32'd0;
    end else begin
      stall_q <= stall_fill;
      if (frame_start) begin
        stall_sum <= 32'd0;
      end else if (frame_active) begin
        stall_sum <= stall_sum + {29'd0, stall_count};
      end
      if (frame_active && drained_valid) begin
        fill_stalls <= stall_sum;
      end
    end
  end

endmodule

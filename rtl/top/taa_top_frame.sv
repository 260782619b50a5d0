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
  output logic        frame_start,
  output logic        frame_active,
  output logic        frame_done,
  output logic [15:0] frames,
  output logic [31:0] fill_stalls
);

  // ---------------------------------------------------------------------------
  // Gate
  // ---------------------------------------------------------------------------

  logic [1:0] frame_number [4];
  logic       same_frame;
  logic [3:0] live;
  logic [3:0] discard_next;
  logic       go_next;
  logic [3:0] discard_sent;
  logic [3:0] discard_seen;
  logic [3:0] offer_q;
  logic [7:0] offer_frame_q;

  // The lanes' offers are registered here before any logic, as the
  // decisions are in the lanes. Taken straight from the lanes, the gate's
  // logic was spread between them, and a decision went from the gate to
  // lane 3 and back in one cycle (-269 ps at top-grt-8).
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_q <= 4'd0;
    end else begin
      offer_q <= offer;
    end
    offer_frame_q <= offer_frame;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign frame_number[lane] = offer_frame_q[2*lane +: 2];
  end

  assign same_frame = (frame_number[1] == frame_number[0])
                      && (frame_number[2] == frame_number[0])
                      && (frame_number[3] == frame_number[0]);

  // The lanes register the decisions again and their offers come back
  // through offer_q, so a discarded lane still offers for three cycles after
  // its discard is registered here. Its offer is ignored in all three, so it
  // cannot count against the other lanes or be discarded a second time.
  assign live = offer_q & ~discard & ~discard_sent & ~discard_seen;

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

  // The decisions are registered here and again in each lane, because the
  // lanes sit far from the gate. The lanes therefore start in the cycle of
  // frame_start. frame_active rises with frame_go, which keeps the lanes'
  // offers, still high for three more cycles, from starting the frame twice.
  assign go_next = enable && (&offer_q) && same_frame && !(|discard) && !(|discard_sent)
                   && !(|discard_seen)
                   && !bist_hold && !frame_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_go     <= 1'b0;
      discard      <= 4'd0;
      discard_sent <= 4'd0;
      discard_seen <= 4'd0;
    end else begin
      frame_go     <= go_next;
      discard      <= discard_next;
      discard_sent <= discard;
      discard_seen <= discard_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // drained still shows the previous frame in the cycles of frame_go and
  // frame_start. frame_start equals each lane's registered start, and is
  // kept apart from them in synthesis so that it stays at the gate.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start  <= 1'b0;
      frame_active <= 1'b0;
      frame_done   <= 1'b0;
      frames       <= 16'd0;
    end else begin
      frame_start <= frame_go;
      frame_done  <= 1'b0;
      if (go_next) begin
        frame_active <= 1'b1;
      end else if (frame_active && drained && !frame_go && !frame_start) begin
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
      if (frame_active && drained && !frame_go && !frame_start) begin
        fill_stalls <= stall_sum;
      end
    end
  end

endmodule

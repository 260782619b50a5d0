// ===========================================================================
// taa_top_lane.sv : render lane splitter and frame-start hold
// ===========================================================================

module taa_top_lane #(
  // Depth-motion transfers that reprojection's intake holds for this lane
  parameter int DM_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         lane_valid,
  output logic         lane_ready,
  input  logic [127:0] lane_data,
  input  logic         lane_sof,
  input  logic [1:0]   lane_frame,
  input  logic [15:0]  cfg_rows_m1,
  output logic         offer,
  output logic [1:0]   offer_frame,
  input  logic         start,
  input  logic         discard,
  output logic         col_valid,
  output logic [63:0]  col_data,
  output logic         col_sof,
  input  logic         col_credit,
  output logic         dm_valid,
  output logic [63:0]  dm_data,
  output logic         dm_sof,
  input  logic         dm_credit
);

  localparam logic [3:0] COLOUR_CREDITS = 4'd8;
  localparam int         DM_COUNT       = $clog2(DM_CREDITS + 1);
  localparam logic [6:0] FIRST_COLOUR   = 7'd15;
  localparam logic [6:0] LAST_COLOUR    = 7'd112;
  localparam int         GATE_PART      = 16;
  localparam int         GATE_PARTS     = (131 + GATE_PART - 1) / GATE_PART;

  typedef enum logic [1:0] {
    SEEK  = 2'd0,
    OFFER = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t       state;
  logic [130:0] entry0;
  logic [130:0] entry1;
  logic [1:0]   filled;
  logic         pop;
  logic [1:0]   remaining;
  logic [1:0]   count_left;
  logic         drop;
  logic         send;
  logic         next_valid;
  logic         next_sof;
  logic         entry0_load;
  logic         entry1_load;
  logic [130:0] entry0_next;
  logic [130:0] lane_word;

  logic [6:0]   column;
  logic [15:0]  row;
  logic         row_step;
  logic         first_row;
  logic         last_row;
  logic [3:0]   colour_credits;
  logic [DM_COUNT-1:0] dm_credits;
  logic         dm_credit_arrived;
  logic         colour_column;
  logic         reset_q;
  logic         pin_reset;
  logic         ready_hold;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The lane's reset arrives over its route and is registered beside its
  // loads. The ready register at the pins is also held by a synchronizer
  // of its own, which asserts at the first edge of a core reset, while the
  // release follows the lane's reset register, so ready cannot rise before
  // the logic behind it has left reset.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  taa_reset_sync u_pin_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (pin_reset)
  );

  assign ready_hold = reset_q || pin_reset;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Two entries behind a registered ready. The transfer on the links is
  // entry0 itself, marked by dm_valid and removed at the end of that cycle.
  // The data inputs load whichever entry is free whether or not a transfer
  // is offered, so the late lane valid only reaches the fill flags.
  // filled[0] marks one entry or more and filled[1] both, and remaining
  // holds the same after this cycle's pop.
  assign pop          = dm_valid || drop;
  assign remaining[0] = pop ? filled[1] : filled[0];
  assign remaining[1] = !pop && filled[1];
  assign count_left   = {remaining[1], remaining[0] && !remaining[1]};

  assign next_valid = dm_valid ? filled[1] : filled[0];
  assign next_sof   = dm_valid ? entry1[128] : entry0[128];

  assign entry0_load     = !remaining[0] || (pop && filled[1]);
  assign entry1_load     = remaining[0] && !remaining[1];
  assign lane_word       = {lane_frame, lane_sof, lane_data};
  assign entry0_next     = filled[1] ? entry1 : lane_word;

  // The entries span the lane from its pins to the colour and depth-motion
  // links, so each gate clocks one field of an entry. Its branch then stays
  // short and the gate is tapped close to its registers' arrival.
  for (genvar part = 0; part < GATE_PARTS; part++) begin : g_entry_part
    localparam int LOW  = GATE_PART * part;
    localparam int HIGH = (LOW + GATE_PART > 131) ? 130 : LOW + GATE_PART - 1;

    logic              entry0_clk;
    logic              entry1_clk;
    logic [HIGH:LOW]   entry0_value;
    logic [HIGH:LOW]   entry1_value;

    taa_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (entry0_load),
      .test_enable (test_scan_en),
      .gclk        (entry0_clk)
    );

    taa_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (entry1_load),
      .test_enable (test_scan_en),
      .gclk        (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_value <= entry0_next[HIGH:LOW];
    end

    always_ff @(posedge entry1_clk) begin
      entry1_value <= lane_word[HIGH:LOW];
    end

    assign entry0[HIGH:LOW] = entry0_value;
    assign entry1[HIGH:LOW] = entry1_value;
  end

  // Ready assumes a transfer in every cycle it is high. A transfer sent now
  // leaves at the end of the next cycle and makes room for that cycle's.
  // The lane valid arrives late from the pins, so it only selects between
  // the two next values of each fill flag.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      filled <= 2'd0;
    end else begin
      filled <= (lane_valid && lane_ready) ? {remaining[0], 1'b1} : remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_hold) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= ({1'b0, count_left} + {2'd0, lane_ready} - {2'd0, send}) < 3'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame gate decisions
  // ---------------------------------------------------------------------------

  // The gate's decisions arrive over the lane's route and the slice's
  // colour credit from its pins, and all are registered here before any
  // logic. Every lane takes them on the same edge, so all lanes start
  // together. Synthesis would
  // merge the lanes' equal copies, and the frame gate's own frame start
  // with them, into one register that then drove every lane and the fill
  // engine from one place (-98 ps at top-place-12), so each lane keeps its
  // own.
  logic start_q;
  logic discard_q;
  logic col_credit_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_q      <= 1'b0;
      discard_q    <= 1'b0;
      col_credit_q <= 1'b0;
    end else begin
      start_q      <= start;
      discard_q    <= discard;
      col_credit_q <= col_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame position and credits
  // ---------------------------------------------------------------------------

  assign colour_column = (column >= FIRST_COLOUR) && (column <= LAST_COLOUR);
  // A returning depth-motion credit is registered on arrival and may be
  // spent from that register in the next cycle, before the count has it.
  assign send          = (state == RUN) && next_valid && ((dm_credits != '0) || dm_credit_arrived)
                         && (!colour_column || (colour_credits != 4'd0));

  // A transfer is dropped only when none is on the links, so at most one
  // entry leaves in a cycle and entry0 reloads from entry1 or the pins by
  // the count alone.
  always_comb begin
    case (state)
      SEEK:    drop = next_valid && !next_sof && !dm_valid;
      OFFER:   drop = discard_q;
      default: drop = 1'b0;
    endcase
  end

  // No transfer is on the links in OFFER, so the held sof is entry0.
  assign offer_frame = entry0[130:129];

  // A lane that has seen its last transfer, or is reset, drops transfers up
  // to the next sof. A sof inside a running frame is taken as data.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state     <= SEEK;
      offer     <= 1'b0;
      column    <= 7'd0;
      first_row <= 1'b1;
    end else begin
      case (state)
        SEEK: begin
          if (next_valid && next_sof) begin
            state <= OFFER;
            offer <= 1'b1;
          end
        end
        OFFER: begin
          if (discard_q) begin
            state <= SEEK;
            offer <= 1'b0;
          end else if (start_q) begin
            state     <= RUN;
            offer     <= 1'b0;
            column    <= 7'd0;
            first_row <= 1'b1;
          end
        end
        RUN: begin
          if (send) begin
            column <= column + 7'd1;
            if (column == 7'd127) begin
              first_row <= 1'b0;
              if (last_row) begin
                state <= SEEK;
              end
            end
          end
        end
        default: begin
          state <= SEEK;
          offer <= 1'b0;
        end
      endcase
    end
  end

  // The row count and its compare trail the column by a cycle or two, long
  // before the end of the row needs them. The row limit is copied beside
  // the lane first, since the configuration registers stand up to 600 um
  // away (-136 ps at lane 3's last_row, top-cts-11), and kept apart from
  // the other lanes' equal copies in synthesis.
  logic [15:0] rows_m1;

  (* keep *)
  always_ff @(posedge clk) begin
    rows_m1 <= cfg_rows_m1;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      row_step <= 1'b0;
    end else begin
      row_step <= (state == RUN) && send && (column == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || ((state == OFFER) && start_q)) begin
      row <= 16'd0;
    end else if (row_step) begin
      row <= row + 16'd1;
    end
    last_row <= (row == rows_m1);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      colour_credits    <= COLOUR_CREDITS;
      dm_credits        <= DM_COUNT'(DM_CREDITS);
      dm_credit_arrived <= 1'b0;
    end else begin
      colour_credits    <= colour_credits + {3'd0, col_credit_q} - {3'd0, send && colour_column};
      dm_credits        <= dm_credits + DM_COUNT'(dm_credit_arrived) - DM_COUNT'(send);
      dm_credit_arrived <= dm_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  assign col_data = {entry0[95:64], entry0[31:0]};
  assign dm_data  = {entry0[127:96], entry0[63:32]};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      col_valid <= 1'b0;
      col_sof   <= 1'b0;
      dm_valid  <= 1'b0;
      dm_sof    <= 1'b0;
    end else begin
      col_valid <= send && colour_column;
      col_sof   <= send && first_row && (column == FIRST_COLOUR);
      dm_valid  <= send;
      dm_sof    <= send && first_row && (column == 7'd0);
    end
  end

endmodule

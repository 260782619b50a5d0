// ===========================================================================
// taa_top_fill.sv : history fill engine, AXI read to slice fill links
// ===========================================================================

module taa_top_fill (
  input  logic         clk,
  input  logic         route_rst,
  input  logic         pin_rst,
  input  logic         test_scan_en,
  input  logic         route_start,
  input  logic [77:0]  waiting_set,
  input  logic [3:0]   row_done,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  output logic [3:0]   fill_valid,
  output logic [255:0] fill_data,
  input  logic [3:0]   fill_credit
);

  localparam int         SLICES      = 4;
  localparam int         ORDER_DEPTH = 64;
  localparam logic [3:0] FREE_ROWS   = 4'd10;
  localparam logic [2:0] FILL_DEPTH  = 3'd4;
  localparam int         GATE_PART   = 16;

  // Addresses are in units of 64 bytes, one read of two beats. Row offsets
  // stay below 2^22 (height 3840, pitch below 64 KB).

  // ---------------------------------------------------------------------------
  // Reset and frame start
  // ---------------------------------------------------------------------------

  // Both arrive over the engine's route and are registered beside their
  // loads, on the third edge after the control region's.
  logic rst;
  logic frame_start;

  (* keep *)
  always_ff @(posedge clk) begin
    rst <= route_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= route_start;
    end
  end

  // Configuration, loaded from the waiting set on the edge of the frame
  // start, as the other destinations' copies reach them by that edge. The
  // waiting set holds still from frame_go until then, and a reset loads its
  // reset value.
  logic [3:0]  cfg_stripes;
  logic [11:0] cfg_height;
  logic [25:0] cfg_hist_base_l;
  logic [25:0] cfg_hist_base_r;
  logic [9:0]  cfg_pitch;
  logic        config_clk;

  taa_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (route_rst || route_start),
    .test_enable (test_scan_en),
    .gclk        (config_clk)
  );

  (* keep *)
  always_ff @(posedge config_clk) begin
    {cfg_stripes, cfg_height, cfg_hist_base_l, cfg_hist_base_r, cfg_pitch} <= waiting_set;
  end

  logic [11:0] height_m1;
  logic [3:0]  stripes_m1;

  always_ff @(posedge clk) begin
    height_m1  <= cfg_height - 12'd1;
    stripes_m1 <= cfg_stripes - 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  logic [11:0]       req_y       [SLICES];
  logic [3:0]        req_stripe  [SLICES];
  logic [2:0]        req_pair    [SLICES];
  logic              req_eye     [SLICES];
  logic [21:0]       req_rowoff  [SLICES];
  logic [21:0]       req_rownext [SLICES];
  logic [21:0]       req_offset  [SLICES];
  logic [7:0]        req_colbase [SLICES];
  logic [7:0]        req_col     [SLICES];
  logic              req_last_y  [SLICES];
  logic              req_last_s  [SLICES];
  logic [3:0]        req_ahead   [SLICES];
  logic [SLICES-1:0] req_done;
  logic [SLICES-1:0] req_ok;
  logic [1:0]        req_holdoff [SLICES];
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] grant;
  logic [1:0]        round;
  logic [6:0]        reserved;
  logic              take;

  logic              a_valid;
  logic              a_fresh;
  logic [1:0]        a_slice;
  logic [25:0]       a_base;
  logic [21:0]       a_offset;
  logic              a_move;
  logic [1:0]        ar_slice;
  logic              order_pop;

  // A slice may read row g once every result of row g-10 is back. req_ahead
  // counts the rows it may still start, ten at frame start and one more for
  // each completed row. A granted slice moves on to its next pair in the
  // following cycle, from stage A, and sits out two cycles so that its
  // registered flags and offset catch up.
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    localparam logic [7:0] COLBASE_START = 8'(6 * s - 1);
    localparam logic [2:0] PAIR_START    = (s == 0) ? 3'd1 : 3'd0;

    logic [2:0] first_pair;
    logic [2:0] last_pair;
    logic       step;
    logic       row_end;

    // Slice 0 skips the pair left of the frame and slice 3 the pair right
    // of it. Those beats are sent as zeros without a read.
    assign first_pair = ((s == 0) && (req_stripe[s] == 4'd0)) ? 3'd1 : 3'd0;
    assign last_pair  = ((s == 3) && req_last_s[s]) ? 3'd6 : 3'd7;
    assign step       = a_fresh && (a_slice == 2'(s));
    assign row_end    = step && req_eye[s] && (req_pair[s] == last_pair);

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        req_y[s]       <= 12'd0;
        req_stripe[s]  <= 4'd0;
        req_pair[s]    <= PAIR_START;
        req_eye[s]     <= 1'b0;
        req_colbase[s] <= COLBASE_START;
        req_col[s]     <= COLBASE_START + {5'd0, PAIR_START};
        req_rowoff[s]  <= 22'd0;
      end else if (step) begin
        req_eye[s] <= !req_eye[s];
        if (req_eye[s]) begin
          if (!row_end) begin
            req_pair[s] <= req_pair[s] + 3'd1;
            req_col[s]  <= req_col[s] + 8'd1;
          end else if (req_last_y[s]) begin
            req_y[s]       <= 12'd0;
            req_stripe[s]  <= req_stripe[s] + 4'd1;
            req_colbase[s] <= req_colbase[s] + 8'd24;
            req_pair[s]    <= 3'd0;
            req_col[s]     <= req_colbase[s] + 8'd24;
            req_rowoff[s]  <= 22'd0;
          end else begin
            req_y[s]      <= req_y[s] + 12'd1;
            req_pair[s]   <= first_pair;
            req_col[s]    <= req_colbase[s] + {5'd0, first_pair};
            req_rowoff[s] <= req_rownext[s];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        req_done[s]  <= 1'b1;
        req_ahead[s] <= FREE_ROWS;
      end else if (frame_start) begin
        req_done[s]  <= 1'b0;
        req_ahead[s] <= FREE_ROWS;
      end else begin
        if (row_end && req_last_y[s] && req_last_s[s]) begin
          req_done[s] <= 1'b1;
        end
        req_ahead[s] <= req_ahead[s] + {3'd0, row_done[s]} - {3'd0, row_end};
      end
    end

    // Offsets are formed a cycle ahead and settle while the slice sits out.
    always_ff @(posedge clk) begin
      req_rownext[s] <= req_rowoff[s] + {12'd0, cfg_pitch};
      req_offset[s]  <= req_rowoff[s] + {14'd0, req_col[s]};
    end

    always_ff @(posedge clk) begin
      req_last_y[s] <= (req_y[s] == height_m1);
      req_last_s[s] <= (req_stripe[s] == stripes_m1);
      if (rst || frame_start) begin
        req_ok[s]      <= 1'b0;
        req_holdoff[s] <= 2'd0;
      end else begin
        req_ok[s]      <= !req_done[s] && (req_ahead[s] != 4'd0);
        req_holdoff[s] <= {req_holdoff[s][0], take && grant[s]};
      end
    end

    assign eligible[s] = req_ok[s] && (req_holdoff[s] == 2'd0);
  end

  // Requests go out at most every other cycle, so the round robin picks in
  // one cycle and the grant is taken in the next, from registers. A pick is
  // checked again against eligible, which only a frame start can clear.
  logic              pick_phase;
  logic [SLICES-1:0] pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_phase <= 1'b0;
      pick       <= '0;
    end else begin
      pick_phase <= !pick_phase;
      if (!pick_phase) begin
        pick <= '0;
        for (int k = SLICES - 1; k >= 0; k--) begin
          if (eligible[2'(round + 2'(k))]) begin
            pick <= SLICES'(1) << (2'(round + 2'(k)));
          end
        end
      end
    end
  end

  assign grant = (pick_phase && (!a_valid || a_move) && !reserved[6]) ? (pick & eligible) : '0;
  assign take  = |grant;

  assign a_move = a_valid && !axi_arvalid;

  // Request pipeline, selection then address. Stage A is clocked only on a
  // take, which keeps the fanout of take small.
  logic a_clk;

  taa_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        a_slice  <= 2'(s);
        a_base   <= req_eye[s] ? cfg_hist_base_r : cfg_hist_base_l;
        a_offset <= req_offset[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      ar_slice   <= a_slice;
      axi_araddr <= {a_base + {4'd0, a_offset}, 6'd0};
    end
  end

  // The pin registers are held by the AXI pins' own reset, which asserts
  // at the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (pin_rst) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= a_move || (axi_arvalid && !axi_arready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round       <= 2'd0;
      reserved    <= 7'd0;
      a_valid     <= 1'b0;
      a_fresh     <= 1'b0;
    end else begin
      if (take) begin
        for (int s = 0; s < SLICES; s++) begin
          if (grant[s]) begin
            round <= 2'(s + 1);
          end
        end
      end
      reserved    <= reserved + {6'd0, take} - {6'd0, order_pop};
      a_valid     <= take || (a_valid && !a_move);
      a_fresh     <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Read order
  // ---------------------------------------------------------------------------

  // One entry per read in issue order, shifted towards entry 0. The order
  // state is updated a cycle after each beat, from the beat's valid
  // registered at the pins.
  logic [1:0] order_slice [ORDER_DEPTH];
  logic [6:0] order_count;
  logic [6:0] count_now;
  logic       any_now;
  logic       two_now;
  logic       beat_odd;
  logic       odd_now;
  logic       order_push;
  logic [1:0] head_slice;
  logic       r_taken;
  logic       order_shift;
  logic       pop_armed;
  logic       shift_armed;
  logic [1:0] r_slice;

  // The pop of a read's last beat and the shift of the entries are armed
  // from registered state in the beat's cycle and take effect with its
  // registered valid. The shift skips a lone entry. any_now and two_now
  // compare the registered count.
  assign order_pop   = r_taken && pop_armed;
  assign order_shift = r_taken && shift_armed;
  assign odd_now     = beat_odd ^ r_taken;
  assign count_now   = order_count - {6'd0, order_pop};
  assign any_now     = (order_count > 7'd1) || ((order_count == 7'd1) && !order_pop);
  assign two_now     = (order_count > 7'd2) || ((order_count == 7'd2) && !order_pop);
  assign head_slice  = order_pop ? order_slice[1] : order_slice[0];

  // A read enters the order a cycle after its address is taken, from a
  // registered acceptance flag beside the pins, so axi_arready reaches no
  // decode. ar_slice holds until then, since the next address moves only
  // once axi_arvalid has fallen. The data cannot overtake the entry, as
  // axi_rready follows the order count.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_push <= 1'b0;
    end else begin
      order_push <= axi_arvalid && axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      if (order_push && (count_now == 7'(k))) begin
        order_slice[k] <= ar_slice;
      end else if (order_shift && (k < ORDER_DEPTH - 1)) begin
        order_slice[k] <= order_slice[(k + 1) % ORDER_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= 7'd0;
      beat_odd    <= 1'b0;
      pop_armed   <= 1'b0;
      shift_armed <= 1'b0;
    end else begin
      order_count <= count_now + {6'd0, order_push};
      beat_odd    <= odd_now;
      pop_armed   <= ready_copy && odd_now;
      shift_armed <= ready_copy && odd_now && (two_now || (any_now && order_push));
    end
  end

  // Read beat valid, registered at the pins with the beat. It is the only
  // load of axi_rvalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      r_taken <= 1'b0;
    end else begin
      r_taken <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_slice <= head_slice;
  end

  // ---------------------------------------------------------------------------
  // Beat buffers
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] beat_counted;
  logic [SLICES-1:0] beat_wr;
  logic [SLICES-1:0] beat_rd;
  logic [1:0]        occupied      [SLICES];
  logic [1:0]        occupied_next [SLICES];
  logic              ready_copy;
  logic [1:0]        ready_if;
  logic [SLICES-1:0] send;
  logic [SLICES-1:0] send_pop;

  // A beat is registered at the pins and written into its entry a cycle
  // later, in the cycle in which occupied counts it from r_taken. The entry
  // write is armed from the select alone and does not wait for the valid,
  // so an entry that the next beat will fill is also written while no beat
  // arrives. Such an entry is free, since the select is only given with room
  // for the beat. The entry gates then take their enables from registers
  // (design review, C3). The pin register's gates follow the registered
  // ready, because no beat is taken while it is low.
  logic [255:0] beat_data;

  for (genvar part = 0; part < 256 / GATE_PART; part++) begin : g_beat_part
    logic part_clk;

    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      (axi_rready),
      .test_enable (test_scan_en),
      .gclk        (part_clk)
    );

    always_ff @(posedge part_clk) begin
      beat_data[GATE_PART*part +: GATE_PART] <= axi_rdata[GATE_PART*part +: GATE_PART];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic       write_entry;
    logic       select;

    assign beat_counted[s]  = r_taken && (r_slice == 2'(s));
    assign occupied_next[s] = occupied[s] + {1'b0, beat_counted[s]} - {1'b0, send_pop[s]};
    assign write_entry      = beat_wr[s] ^ beat_counted[s];
    assign select           = ready_copy && any_now && (head_slice == 2'(s));

    // Each gate clocks one part of the beat, so its branch stays short and
    // it is tapped close to its registers' arrival.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic         write;
      logic [255:0] data;

      always_ff @(posedge clk) begin
        if (rst) begin
          write <= 1'b0;
        end else begin
          write <= select && (write_entry == 1'(entry));
        end
      end

      for (genvar part = 0; part < 256 / GATE_PART; part++) begin : g_part
        logic                 part_clk;
        logic [GATE_PART-1:0] value;

        taa_clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_scan_en),
          .gclk        (part_clk)
        );

        always_ff @(posedge part_clk) begin
          value <= beat_data[GATE_PART*part +: GATE_PART];
        end

        assign data[GATE_PART*part +: GATE_PART] = value;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_wr[s]  <= 1'b0;
        beat_rd[s]  <= 1'b0;
        occupied[s] <= 2'd0;
      end else begin
        beat_wr[s]  <= write_entry;
        beat_rd[s]  <= beat_rd[s] ^ send_pop[s];
        occupied[s] <= occupied_next[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ready
  // ---------------------------------------------------------------------------

  // Ready drops when the slice of the next beat may have no room. After a
  // taken last beat of a read, the next beat may belong to the next read.
  // The next ready is formed in the engine for both values of the pins'
  // r_taken, which only selects between them beside the pins, so no path
  // runs from the pins to the engine and back in one cycle. ready_copy
  // stands for axi_rready in the engine.
  for (genvar taken = 0; taken < 2; taken++) begin : g_ready
    logic              pop;
    logic              odd;
    logic              any;
    logic              two;
    logic [1:0]        head;
    logic [1:0]        next;
    logic [SLICES-1:0] room;

    assign pop  = (taken == 1) && pop_armed;
    assign odd  = beat_odd ^ 1'(taken);
    assign any  = (order_count > 7'd1) || ((order_count == 7'd1) && !pop);
    assign two  = (order_count > 7'd2) || ((order_count == 7'd2) && !pop);
    assign head = pop ? order_slice[1] : order_slice[0];
    assign next = pop ? order_slice[2] : order_slice[1];

    // Room for one more beat by the end of the next cycle, assuming the beat
    // on the bus now is taken and none is sent
    for (genvar s = 0; s < SLICES; s++) begin : g_room
      logic counted;
      logic chosen;

      assign counted = (taken == 1) && (r_slice == 2'(s));
      assign chosen  = ready_copy && any && (head == 2'(s));
      assign room[s] = (occupied[s] == 2'd0) ? !(counted && chosen)
                                             : ((occupied[s] == 2'd1) && !counted && !chosen);
    end

    assign ready_if[taken] = any && room[head] && (!(odd && ready_copy) || (two && room[next]));
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (pin_rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= r_taken ? ready_if[1] : ready_if[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (pin_rst) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= r_taken ? ready_if[1] : ready_if[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill word senders
  // ---------------------------------------------------------------------------

  // One-hot word select of a send position, all low for a beat sent as
  // zeros. Word index bits, high to low, are pair, eye, beat of the pair
  // and word.
  function automatic logic [7:0] fill_pick(input int          slice,
                                           // Eye and beat bits play no part, the read entry flag
                                           // tracks the beat
                                           /* verilator lint_off UNUSEDSIGNAL */
                                           input logic [6:0]  word,
                                           /* verilator lint_on UNUSEDSIGNAL */
                                           input logic [3:0]  stripe,
                                           input logic        last_s,
                                           input logic        beat);
    logic zero;
    zero = ((slice == 0) && (stripe == 4'd0) && (word[6:4] == 3'd0))
           || ((slice == 3) && last_s && (word[6:4] == 3'd7));
    for (int index = 0; index < 8; index++) begin
      fill_pick[index] = !zero && (beat == index[2]) && (word[1:0] == index[1:0]);
    end
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_send
    logic [6:0]  word;
    logic [11:0] y;
    logic [3:0]  stripe;
    logic        last_y;
    logic        last_s;
    logic        done;
    logic [3:0]  ahead;
    logic        row_ok;
    logic [2:0]  credits;
    logic        zero_pair;
    logic        row_end;
    logic        last_s_next;
    logic [7:0]  pick_stay;
    logic [7:0]  pick_step;
    logic [7:0]  pick_start;
    logic [7:0]  word_pick;
    logic [63:0] stored_word;
    logic        credit_arrived;
    logic        send_valid;
    logic [63:0] send_word;

    // A beat sent as zeros selects no word
    assign zero_pair   = (word_pick == 8'd0);
    // A returning credit is registered on arrival and may be spent from that
    // register in the next cycle, before the count has it.
    assign send[s]     = row_ok && ((credits != 3'd0) || credit_arrived)
                         && (zero_pair || (occupied[s] != 2'd0));
    assign send_pop[s] = send[s] && !zero_pair && (word[1:0] == 2'd3);
    assign row_end     = send[s] && (word == 7'd127);

    // The word select is registered from the next word, stripe and read
    // entry. The fill data registers sit by the slices, and the wire to them
    // leaves no time for the decode.
    assign last_s_next = (stripe == stripes_m1);
    assign pick_stay   = fill_pick(s, word, stripe, last_s_next, beat_rd[s]);
    assign pick_step   = fill_pick(s, word + 7'd1, ((word == 7'd127) && last_y) ? stripe + 4'd1 : stripe,
                                   last_s_next, beat_rd[s] ^ (!zero_pair && (word[1:0] == 2'd3)));
    assign pick_start  = fill_pick(s, 7'd0, 4'd0, last_s_next, beat_rd[s] ^ send_pop[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        word_pick <= fill_pick(s, 7'd0, 4'd0, 1'b0, 1'b0);
      end else if (frame_start) begin
        word_pick <= pick_start;
      end else if (send[s]) begin
        word_pick <= pick_step;
      end else begin
        word_pick <= pick_stay;
      end
    end

    always_comb begin
      stored_word = 64'd0;
      for (int index = 0; index < 4; index++) begin
        stored_word = stored_word | ({64{word_pick[index]}} & g_buffer[s].g_entry[0].data[64*index +: 64])
                                  | ({64{word_pick[index+4]}} & g_buffer[s].g_entry[1].data[64*index +: 64]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        word   <= 7'd0;
        y      <= 12'd0;
        stripe <= 4'd0;
      end else if (send[s]) begin
        word <= word + 7'd1;
        if (row_end) begin
          if (last_y) begin
            y      <= 12'd0;
            stripe <= stripe + 4'd1;
          end else begin
            y <= y + 12'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        done  <= 1'b1;
        ahead <= FREE_ROWS;
      end else if (frame_start) begin
        done  <= 1'b0;
        ahead <= FREE_ROWS;
      end else begin
        if (row_end && last_y && last_s) begin
          done <= 1'b1;
        end
        ahead <= ahead + {3'd0, row_done[s]} - {3'd0, row_end};
      end
    end

    // row_ok lags by a cycle and is cleared for the first cycle of each row.
    always_ff @(posedge clk) begin
      last_y <= (y == height_m1);
      last_s <= (stripe == stripes_m1);
      if (rst || frame_start) begin
        row_ok <= 1'b0;
      end else begin
        row_ok <= !row_end && !done && (ahead != 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credits        <= FILL_DEPTH;
        credit_arrived <= 1'b0;
        send_valid     <= 1'b0;
      end else begin
        credits        <= credits + {2'd0, credit_arrived} - {2'd0, send[s]};
        credit_arrived <= fill_credit[s];
        send_valid     <= send[s];
      end
    end

    always_ff @(posedge clk) begin
      send_word <= stored_word;
    end

    assign fill_valid[s]         = send_valid;
    assign fill_data[64*s +: 64] = send_word;
  end

endmodule

// ===========================================================================
// taa_top_result.sv : result packing and AXI write
// ===========================================================================

module taa_top_result (
  input  logic         clk,
  input  logic         route_rst,
  input  logic         pin_rst,
  input  logic         test_scan_en,
  input  logic         route_start,
  input  logic [89:0]  waiting_set,
  input  logic [3:0]   result_valid,
  input  logic [127:0] result_data,
  output logic [3:0]   result_credit,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   row_done,
  output logic         drained
);

  localparam int         SLICES          = 4;
  localparam logic [3:0] GROUPS_PER_ROW  = 4'd12;
  localparam logic [7:0] MAX_OUTSTANDING = 8'd254;
  localparam int         GATE_PART       = 16;

  // Results arrive L0, R0, L1, R1 and so on. Sixteen of them, a group, fill
  // one left and one right write beat. Each slice has pack registers for two
  // groups, halves 0 and 1, so a group can arrive while the one before waits
  // for the write channel. The result buffer behind the credit is still 16
  // entries. The credit for result k goes back once result k-16 is in and
  // the pack register of result k-32 has been written out. Write addresses
  // are in units of 32 bytes, row offsets in units of 64 bytes.

  logic [3:0]        ready_slice;
  logic [3:0]        take_slice;
  logic [SLICES-1:0] next_half;
  logic [SLICES-1:0] next_eye;
  logic [15:0]       written_beat;
  logic              fill;
  logic [255:0]      beat_data  [SLICES][4];
  logic [26:0]       row_column [SLICES];
  logic [SLICES-1:0] slice_done;
  logic [SLICES-1:0] slice_idle;
  logic [11:0]       height_m1;

  // ---------------------------------------------------------------------------
  // Reset and frame start
  // ---------------------------------------------------------------------------

  // Both arrive over the writer's route and are registered beside their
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
  logic [11:0] cfg_height;
  logic [15:0] cfg_rows;
  logic [25:0] cfg_result_base_l;
  logic [25:0] cfg_result_base_r;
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
    {cfg_height, cfg_rows, cfg_result_base_l, cfg_result_base_r, cfg_pitch} <= waiting_set;
  end

  always_ff @(posedge clk) begin
    height_m1 <= cfg_height - 12'd1;
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The buses reach this register over a long wire, from the slices' pins
  // or from the last stage of their route. Entry clock gates and counts see
  // only its outputs.
  logic [3:0]   arrived_valid;
  logic [127:0] arrived_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic        arrived_flag;
    logic [31:0] arrived_word;

    always_ff @(posedge clk) begin
      arrived_word <= result_data[32*s +: 32];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        arrived_flag <= 1'b0;
      end else begin
        arrived_flag <= result_valid[s];
      end
    end

    assign arrived_valid[s]          = arrived_flag;
    assign arrived_data[32*s +: 32] = arrived_word;
  end

  // ---------------------------------------------------------------------------
  // Pack registers, credits and row counts
  // ---------------------------------------------------------------------------

  // Beat b of a slice belongs to half b[1] and eye b[0]. Its pixel j sits in
  // pack register 16 b[1] + 2 j + b[0].
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [4:0]  position;
    logic [3:0]  group;
    logic [15:0] done_rows;
    logic [3:0]  pending;
    logic [4:0]  credit_slot;
    logic [4:0]  uncredited;
    logic        credit_free;
    logic        credit_sent;
    logic        load_r;
    logic        advancing;
    logic [3:0]  beat_column;
    logic [8:0]  column;
    logic [8:0]  stripe_column;
    logic [11:0] y;
    logic        last_y;
    logic [21:0] rowoff;
    logic [21:0] rownext;

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
      logic        entry_clk;
      logic [31:0] value;

      taa_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrived_valid[s] && (position == 5'(entry))),
        .test_enable (test_scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= arrived_data[32*s +: 32];
      end
    end

    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
        assign beat_data[s][beat][32*pixel +: 32] = g_entry[16*(beat/2) + 2*pixel + (beat%2)].value;
      end
    end

    // pending marks a complete beat that has not yet been written out. It
    // clears from the registered written flags, a cycle after the beat has
    // been filled into an output slot.
    always_ff @(posedge clk) begin
      if (rst) begin
        position    <= 5'd0;
        group       <= 4'd0;
        done_rows   <= 16'd0;
        row_done[s] <= 1'b0;
        pending     <= 4'd0;
      end else begin
        row_done[s] <= 1'b0;
        if (arrived_valid[s]) begin
          position <= position + 5'd1;
        end
        if (frame_start) begin
          group     <= 4'd0;
          done_rows <= 16'd0;
        end else begin
          if (arrived_valid[s] && (position[3:0] == 4'd15)) begin
            if (group == GROUPS_PER_ROW - 4'd1) begin
              group       <= 4'd0;
              row_done[s] <= 1'b1;
            end else begin
              group <= group + 4'd1;
            end
          end
          if (row_done[s]) begin
            done_rows <= done_rows + 16'd1;
          end
        end
        for (int beat = 0; beat < 4; beat++) begin
          if (arrived_valid[s] && (position[3:1] == 3'd7) && ({position[4], position[0]} == 2'(beat))) begin
            pending[beat] <= 1'b1;
          end else if (written_beat[4*s + beat]) begin
            pending[beat] <= 1'b0;
          end
        end
      end
    end

    // row_column moves on only once the right beat of the group before has
    // been loaded, and a stalled write channel can hold that beat while the
    // next group reaches the operand stage. The next group waits for it.
    assign ready_slice[s] = pending[{next_half[s], next_eye[s]}] && !advancing;
    assign slice_idle[s]  = (pending == 4'd0);
    assign credit_free    = (uncredited != 5'd0) && !pending[{credit_slot[4], credit_slot[0]}];

    always_ff @(posedge clk) begin
      slice_done[s] <= !frame_start && (done_rows == cfg_rows);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_slot <= 5'd16;
        uncredited  <= 5'd0;
        credit_sent <= 1'b0;
      end else begin
        credit_sent <= credit_free;
        credit_slot <= credit_slot + {4'd0, credit_free};
        uncredited  <= uncredited + {4'd0, arrived_valid[s]} - {4'd0, credit_free};
      end
    end

    assign result_credit[s] = credit_sent;

    // Beats of a slice leave in arrival order, left then right, then the
    // next group in the other half.
    always_ff @(posedge clk) begin
      if (rst) begin
        next_half[s] <= 1'b0;
        next_eye[s]  <= 1'b0;
      end else if (take_slice[s]) begin
        next_eye[s] <= !next_eye[s];
        if (next_eye[s]) begin
          next_half[s] <= !next_half[s];
        end
      end
    end

    // Write position of the current group, advanced the cycle after its
    // right beat has been filled
    assign load_r = written_beat[4*s + 1] || written_beat[4*s + 3];

    always_ff @(posedge clk) begin
      if (rst) begin
        advancing <= 1'b0;
      end else if (take_slice[s] && next_eye[s]) begin
        advancing <= 1'b1;
      end else if (load_r) begin
        advancing <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        beat_column   <= 4'd0;
        column        <= 9'(12 * s);
        stripe_column <= 9'(12 * s);
        y             <= 12'd0;
        rowoff        <= 22'd0;
      end else if (load_r) begin
        if (beat_column != GROUPS_PER_ROW - 4'd1) begin
          beat_column <= beat_column + 4'd1;
          column      <= column + 9'd1;
        end else begin
          beat_column <= 4'd0;
          if (last_y) begin
            y             <= 12'd0;
            rowoff        <= 22'd0;
            stripe_column <= stripe_column + 9'd48;
            column        <= stripe_column + 9'd48;
          end else begin
            y      <= y + 12'd1;
            rowoff <= rownext;
            column <= stripe_column;
          end
        end
      end
    end

    // Formed in the cycle after each change, before advancing lets the next
    // group of this slice be taken
    always_ff @(posedge clk) begin
      last_y        <= (y == height_m1);
      rownext       <= rowoff + {12'd0, cfg_pitch};
      row_column[s] <= {4'd0, rowoff, 1'b0} + {18'd0, column};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat selection
  // ---------------------------------------------------------------------------

  // Three stages: take picks a slice's next beat into chosen, the operand
  // stage selects the base of its eye and its row and column offset, and
  // the address stage adds them into a queue of two. fill then sends the
  // beat at the head of the queue to the write channels, at most one a
  // cycle.
  logic        chosen_valid;
  logic [3:0]  chosen_slice;
  logic        chosen_half;
  logic        chosen_eye;
  logic        operand_valid;
  logic [15:0] operand_beat;
  logic [25:0] operand_base;
  logic [26:0] operand_offset;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_room;
  logic        queue_write;
  logic        queue_read;
  logic        loaded;
  logic [15:0] head_beat;
  logic [26:0] head_address;
  logic        operand_move;
  logic        address_move;
  logic        take;
  logic [1:0]  round;
  logic [7:0]  outstanding;
  logic [7:0]  outstanding_next;
  logic        write_armed;
  logic        armed_hold;
  logic        armed_fill;
  logic        outstanding_room;
  logic        b_taken;

  always_comb begin
    logic       found;
    logic [1:0] index;
    take_slice = 4'd0;
    found      = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      index = round + 2'(k);
      if (!found && ready_slice[index]) begin
        take_slice[index] = 1'b1;
        found             = 1'b1;
      end
    end
    if (!take) begin
      take_slice = 4'd0;
    end
  end

  // The queue entries hold a beat's pack position and address while its
  // data stays in the pack registers. fill copies the head into an output
  // slot (see the write channels). The read pointer moves with the fill
  // itself, and the count follows a cycle later from the registered flag,
  // which also marks the beat's pack registers as free.
  assign queue_room   = (queue_count != 2'd2) || loaded;
  assign address_move = operand_valid && queue_room;
  assign operand_move = chosen_valid && (!operand_valid || address_move);
  assign take         = (!chosen_valid || !operand_valid || queue_room) && (|ready_slice);

  // The loaded entry is the one before the read pointer, and it is only
  // written again from the next cycle.
  assign written_beat = loaded ? (queue_read ? g_queue[0].beat : g_queue[1].beat) : 16'd0;

  assign queue_count_next = queue_count + {1'b0, address_move} - {1'b0, loaded};

  // A write may be filled when the queue holds a beat that is not yet
  // filled and the write limit allows it. outstanding counts a write a
  // cycle after its fill, so the limit leaves room for two fills that it
  // does not count yet.
  assign outstanding_next = outstanding + {7'd0, loaded} - {7'd0, b_taken};
  assign outstanding_room = outstanding_next < MAX_OUTSTANDING - 8'd1;
  assign armed_hold       = (queue_count_next != 2'd0) && outstanding_room;
  assign armed_fill       = (queue_count_next == 2'd2) && outstanding_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid  <= 1'b0;
      operand_valid <= 1'b0;
      queue_count   <= 2'd0;
      queue_write   <= 1'b0;
      queue_read    <= 1'b0;
      write_armed   <= 1'b0;
      round         <= 2'd0;
      loaded        <= 1'b0;
    end else begin
      if (take) begin
        chosen_valid <= 1'b1;
        for (int k = 0; k < SLICES; k++) begin
          if (take_slice[k]) begin
            round <= 2'(k + 1);
          end
        end
      end else if (operand_move) begin
        chosen_valid <= 1'b0;
      end
      if (operand_move) begin
        operand_valid <= 1'b1;
      end else if (address_move) begin
        operand_valid <= 1'b0;
      end
      queue_count  <= queue_count_next;
      queue_write  <= queue_write ^ address_move;
      queue_read   <= queue_read ^ fill;
      write_armed  <= fill ? armed_fill : armed_hold;
      loaded       <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chosen_slice <= take_slice;
      for (int k = 0; k < SLICES; k++) begin
        if (take_slice[k]) begin
          chosen_half <= next_half[k];
          chosen_eye  <= next_eye[k];
        end
      end
    end
  end

  // The operand stage and the queue entries are clocked only when they
  // take a beat.
  logic operand_clk;

  taa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_move),
    .test_enable (test_scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_base   <= chosen_eye ? cfg_result_base_r : cfg_result_base_l;
    operand_offset <= 27'd0;
    for (int k = 0; k < SLICES; k++) begin
      operand_beat[4*k +: 4] <= {4{chosen_slice[k]}} & (4'd1 << {chosen_half, chosen_eye});
      if (chosen_slice[k]) begin
        operand_offset <= row_column[k];
      end
    end
  end

  logic [26:0] queue_address;
  logic [15:0] beat_next    [2];
  logic [26:0] address_next [2];

  assign queue_address = {operand_base, 1'b0} + operand_offset;

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic        entry_clk;
    logic [15:0] beat;
    logic [26:0] address;

    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      (address_move && (queue_write == 1'(entry))),
      .test_enable (test_scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat    <= operand_beat;
      address <= queue_address;
    end

    assign beat_next[entry]    = (address_move && (queue_write == 1'(entry))) ? operand_beat : beat;
    assign address_next[entry] = (address_move && (queue_write == 1'(entry))) ? queue_address : address;
  end

  // The head of the queue selects a beat for every bit of the output
  // slots, so it is registered, formed from the read pointer and the
  // entries as they stand after the edge.
  always_ff @(posedge clk) begin
    head_beat    <= (queue_read ^ fill) ? beat_next[1] : beat_next[0];
    head_address <= (queue_read ^ fill) ? address_next[1] : address_next[0];
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic [255:0] beat_out;

  always_comb begin
    beat_out = 256'd0;
    for (int k = 0; k < 16; k++) begin
      beat_out = beat_out | ({256{head_beat[k]}} & beat_data[k / 4][k % 4]);
    end
  end

  // Two output slots stand between the queue and the pins, which show one
  // slot through a select. A slot is filled from registered state alone, so
  // the AXI ready inputs reach only the select copies, the slot count and
  // the valid flags beside the pins. The slot shown on the pins is the
  // oldest full one, and the valid flags are up exactly while it holds a
  // write that has not been taken.
  logic       fill_slot;
  logic [1:0] slot_count;
  logic       pin_busy;
  logic       pin_done;
  logic       pin_advance;
  logic       next_pending;
  (* fsm_encoding = "none" *)
  logic       address_show;
  logic [1:0] slot_fill;

  assign fill         = write_armed && (slot_count != 2'd2);
  assign pin_busy     = axi_awvalid || axi_wvalid;
  assign pin_done     = (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);
  assign pin_advance  = pin_busy && pin_done;
  assign next_pending = (slot_count == 2'd2) || fill;
  assign slot_fill    = {fill && fill_slot, fill && !fill_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
    end else begin
      fill_slot <= fill_slot ^ fill;
    end
  end

  // The pin registers are held by the AXI pins' own reset, which asserts
  // at the first edge of a core reset and releases with the core's.
  always_ff @(posedge clk) begin
    if (pin_rst) begin
      slot_count  <= 2'd0;
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
    end else begin
      slot_count  <= slot_count + {1'b0, fill} - {1'b0, pin_advance};
      axi_awvalid <= pin_done ? next_pending : (axi_awvalid && !axi_awready);
      axi_wvalid  <= pin_done ? next_pending : (axi_wvalid && !axi_wready);
      axi_bready  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!$past(pin_rst || (pin_busy == (slot_count != 2'd0))) || (pin_busy == (slot_count != 2'd0)));
  end

  // Address slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_address_slot
    logic        slot_clk;
    logic [26:0] address;

    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_fill[slot]),
      .test_enable (test_scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= head_address;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (pin_rst) begin
      address_show <= 1'b0;
    end else begin
      address_show <= address_show ^ pin_advance;
    end
  end

  assign axi_awaddr = {address_show ? g_address_slot[1].address : g_address_slot[0].address, 5'd0};

  // Data slots, each part with its own gates and its own copy of the shown
  // slot. The copies are kept apart in synthesis and equal address_show in
  // every cycle from the first reset, which the assertion checks.
  for (genvar part = 0; part < 256 / GATE_PART; part++) begin : g_write_part
    // Synthesis would take each copy for a state machine and merge them
    (* fsm_encoding = "none" *)
    logic show;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                 slot_clk;
      logic [GATE_PART-1:0] value;

      taa_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_fill[slot]),
        .test_enable (test_scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= beat_out[GATE_PART*part +: GATE_PART];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (pin_rst) begin
        show <= 1'b0;
      end else begin
        show <= show ^ pin_advance;
      end
    end

    always_ff @(posedge clk) begin
      assert (!$past(pin_rst || (show == address_show)) || (show == address_show));
    end

    assign axi_wdata[GATE_PART*part +: GATE_PART] = show ? g_slot[1].value : g_slot[0].value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_taken     <= 1'b0;
      outstanding <= 8'd0;
    end else begin
      b_taken     <= axi_bvalid && axi_bready;
      outstanding <= outstanding_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame drain
  // ---------------------------------------------------------------------------

  // Two registered halves, both taken from the same cycle
  logic results_in;
  logic writes_done;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      results_in  <= 1'b0;
      writes_done <= 1'b0;
      drained     <= 1'b0;
    end else begin
      results_in  <= (&slice_done) && (&slice_idle) && !chosen_valid && !operand_valid && (queue_count == 2'd0);
      writes_done <= !axi_awvalid && !axi_wvalid && (written_beat == 16'd0)
                     && (outstanding == 8'd0) && !b_taken;
      drained     <= results_in && writes_done;
    end
  end

endmodule

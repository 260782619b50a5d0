// ===========================================================================
// taa_top_result.sv : result packing and AXI write
// ===========================================================================

module taa_top_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_en,
  input  logic         frame_start,
  input  logic [11:0]  cfg_height,
  input  logic [15:0]  cfg_rows,
  input  logic [25:0]  cfg_result_base_l,
  input  logic [25:0]  cfg_result_base_r,
  input  logic [9:0]   cfg_pitch,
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
  localparam logic [7:0] MAX_OUTSTANDING = 8'd255;

  // Results arrive L0, R0, L1, R1 and so on. Sixteen of them, a group, fill
  // one left and one right write beat, so the 16 entries behind the result
  // credit are the pack registers themselves. Write addresses are in units
  // of 32 bytes, row offsets in units of 64 bytes.

  logic [7:0]        ready_beat;
  logic [7:0]        take_beat;
  logic [7:0]        chosen;
  logic              load;
  logic [255:0]      beat_data  [SLICES][2];
  logic [8:0]        column     [SLICES];
  logic [21:0]       rowoff     [SLICES];
  logic [SLICES-1:0] slice_done;
  logic [SLICES-1:0] slice_idle;
  logic [11:0]       height_m1;
  logic [21:0]       next_rowoff;

  always_ff @(posedge clk) begin
    height_m1 <= cfg_height - 12'd1;
  end

  // ---------------------------------------------------------------------------
  // Pack registers, credits and row counts
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [3:0]  position;
    logic [3:0]  group;
    logic [15:0] done_rows;
    logic        full_l;
    logic        full_r;
    logic [3:0]  credit_position;
    logic        credit_round;
    logic        moved_l;
    logic        moved_r;
    logic        credit_free;
    logic        load_l;
    logic        load_r;
    logic [3:0]  beat_column;
    logic [8:0]  stripe_column;
    logic [11:0] y;
    logic        last_y;

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic        entry_clk;
      logic [31:0] value;

      taa_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid[s] && (position == 4'(entry))),
        .test_enable (test_scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= result_data[32*s +: 32];
      end
    end

    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
      assign beat_data[s][0][32*pixel +: 32] = g_entry[2*pixel].value;
      assign beat_data[s][1][32*pixel +: 32] = g_entry[2*pixel+1].value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        position    <= 4'd0;
        group       <= 4'd0;
        done_rows   <= 16'd0;
        row_done[s] <= 1'b0;
        full_l      <= 1'b0;
        full_r      <= 1'b0;
      end else begin
        row_done[s] <= 1'b0;
        if (result_valid[s]) begin
          position <= position + 4'd1;
        end
        if (frame_start) begin
          group     <= 4'd0;
          done_rows <= 16'd0;
        end else if (result_valid[s] && (position == 4'd15)) begin
          if (group == GROUPS_PER_ROW - 4'd1) begin
            group       <= 4'd0;
            done_rows   <= done_rows + 16'd1;
            row_done[s] <= 1'b1;
          end else begin
            group <= group + 4'd1;
          end
        end
        if (result_valid[s] && (position == 4'd14)) begin
          full_l <= 1'b1;
        end else if (take_beat[2*s]) begin
          full_l <= 1'b0;
        end
        if (result_valid[s] && (position == 4'd15)) begin
          full_r <= 1'b1;
        end else if (take_beat[2*s+1]) begin
          full_r <= 1'b0;
        end
      end
    end

    assign ready_beat[2*s]   = full_l;
    assign ready_beat[2*s+1] = full_r && !full_l;
    assign slice_done[s]     = (done_rows == cfg_rows);
    assign slice_idle[s]     = !full_l && !full_r;

    // Credits go back in position order. A position of the next group is
    // free once the beat of the same eye has left for the write channel,
    // which flips moved_l or moved_r.
    assign credit_free = (credit_position[0] ? moved_r : moved_l) != credit_round;
    assign load_l      = load && chosen[2*s];
    assign load_r      = load && chosen[2*s+1];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_position  <= 4'd0;
        credit_round     <= 1'b0;
        moved_l          <= 1'b0;
        moved_r          <= 1'b0;
        result_credit[s] <= 1'b0;
      end else begin
        result_credit[s] <= credit_free;
        if (credit_free) begin
          credit_position <= credit_position + 4'd1;
          if (credit_position == 4'd15) begin
            credit_round <= !credit_round;
          end
        end
        moved_l <= moved_l ^ load_l;
        moved_r <= moved_r ^ load_r;
      end
    end

    // Write position of the current group, advanced with its right beat.
    // A right beat waits until its left beat has been chosen, so the left
    // beat always leaves first.
    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        beat_column   <= 4'd0;
        column[s]     <= 9'(12 * s);
        stripe_column <= 9'(12 * s);
        y             <= 12'd0;
        rowoff[s]     <= 22'd0;
      end else if (load_r) begin
        if (beat_column != GROUPS_PER_ROW - 4'd1) begin
          beat_column <= beat_column + 4'd1;
          column[s]   <= column[s] + 9'd1;
        end else begin
          beat_column <= 4'd0;
          if (last_y) begin
            y             <= 12'd0;
            rowoff[s]     <= 22'd0;
            stripe_column <= stripe_column + 9'd48;
            column[s]     <= stripe_column + 9'd48;
          end else begin
            y         <= y + 12'd1;
            rowoff[s] <= next_rowoff;
            column[s] <= stripe_column;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      last_y <= (y == height_m1);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat selection
  // ---------------------------------------------------------------------------

  // take picks a beat, the next cycle forms its row and column offset, and
  // load moves it to the write channels from the cycle after.
  logic       chosen_valid;
  logic       offset_valid;
  logic [2:0] round;
  logic       take;
  logic [7:0] outstanding;
  logic       b_taken;
  logic [1:0] chosen_slice;
  logic [26:0] offset;

  always_comb begin
    logic       found;
    logic [2:0] index;
    take_beat = 8'd0;
    found     = 1'b0;
    for (int k = 0; k < 8; k++) begin
      index = round + 3'(k);
      if (!found && ready_beat[index]) begin
        take_beat[index] = 1'b1;
        found            = 1'b1;
      end
    end
    if (!take) begin
      take_beat = 8'd0;
    end
  end

  // The write registers are reloaded only once both have emptied, one beat
  // every other cycle, which covers four slices at one result a cycle.
  assign load = offset_valid && !axi_awvalid && !axi_wvalid && (outstanding != MAX_OUTSTANDING);

  assign take = (!chosen_valid || load) && (|ready_beat);

  always_comb begin
    chosen_slice = 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (chosen[2*s] || chosen[2*s+1]) begin
        chosen_slice = 2'(s);
      end
    end
  end

  assign next_rowoff = rowoff[chosen_slice] + {12'd0, cfg_pitch};

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
      offset_valid <= 1'b0;
      chosen       <= 8'd0;
      round        <= 3'd0;
    end else begin
      if (take) begin
        chosen_valid <= 1'b1;
        offset_valid <= 1'b0;
        chosen       <= take_beat;
        for (int k = 0; k < 8; k++) begin
          if (take_beat[k]) begin
            round <= 3'(k + 1);
          end
        end
      end else if (load) begin
        chosen_valid <= 1'b0;
        offset_valid <= 1'b0;
      end else begin
        offset_valid <= chosen_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    offset <= {4'd0, rowoff[chosen_slice], 1'b0} + {18'd0, column[chosen_slice]};
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic         write_clk;
  logic         chosen_right;
  logic [255:0] chosen_data;

  assign chosen_right = |(chosen & 8'hAA);

  always_comb begin
    chosen_data = 256'd0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_data = chosen_data | ({256{chosen[2*s]}} & beat_data[s][0])
                                | ({256{chosen[2*s+1]}} & beat_data[s][1]);
    end
  end

  taa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    axi_awaddr <= {{(chosen_right ? cfg_result_base_r : cfg_result_base_l), 1'b0} + offset, 5'd0};
    axi_wdata  <= chosen_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
      b_taken     <= 1'b0;
      outstanding <= 8'd0;
    end else begin
      axi_awvalid <= load || (axi_awvalid && !axi_awready);
      axi_wvalid  <= load || (axi_wvalid && !axi_wready);
      axi_bready  <= 1'b1;
      b_taken     <= axi_bvalid && axi_bready;
      outstanding <= outstanding + {7'd0, load} - {7'd0, b_taken};
    end
  end

  // ---------------------------------------------------------------------------
  // Frame drain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      drained <= 1'b0;
    end else begin
      drained <= (&slice_done) && (&slice_idle) && !chosen_valid && !axi_awvalid
                 && !axi_wvalid && (outstanding == 8'd0) && !b_taken;
    end
  end

endmodule

// ===========================================================================
// taa_reproj_intake.sv : depth-motion lane buffer and row writer
// ===========================================================================

module taa_reproj_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_en,

  // Lane, after the port registers
  input  logic         dm_valid,
  input  logic [63:0]  dm_data,
  input  logic         dm_sof,
  output logic         dm_credit,

  // Geometry
  input  logic [11:0]  height_max,
  input  logic [3:0]   stripe_max,

  // Frame and ring position
  output logic         restart,
  input  logic         ring_full,
  input  logic         hold,
  output logic         row_written,
  output logic [4:0]   write_word,

  // Row store write, both eyes
  output logic         store_write,
  output logic [7:0]   store_addr,
  output logic [127:0] store_left,
  output logic [127:0] store_right
);

  // Transfer c of a row goes to entry c mod 8, so each half of the buffer
  // holds one row-store word of four columns.
  logic [7:0][63:0] entry;
  logic [7:0]       entry_valid;
  logic [7:0]       valid_next;
  logic [2:0]       input_pointer;
  logic [2:0]       target;

  logic [2:0]       write_slot;
  logic [11:0]      row;
  logic [3:0]       stripe;
  logic             active;
  logic [3:0]       half_valid;
  logic             complete;
  logic             take;
  logic [3:0]       freed;
  logic [3:0]       pending;

  assign restart = dm_valid && dm_sof;
  assign target  = restart ? 3'd0 : input_pointer;

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    taa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (dm_valid && target == 3'(index)),
      .test_enable (test_scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= dm_data;
    end

    assign entry[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // A complete word is written while a frame is being received and dropped
  // otherwise, so stray transfers before a sof still return their credits.
  // hold gives an urgent window read the row store for a cycle.
  assign half_valid  = write_word[0] ? entry_valid[7:4] : entry_valid[3:0];
  assign complete    = &half_valid;
  assign store_write = complete && active && !ring_full && !hold;
  assign take        = complete && (!active || (!ring_full && !hold));
  assign store_addr  = {write_slot, write_word};
  assign row_written = store_write && (write_word == 5'd31);

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      store_left[32*column +: 32]  = entry[{write_word[0], 2'(column)}][31:0];
      store_right[32*column +: 32] = entry[{write_word[0], 2'(column)}][63:32];
    end
  end

  always_comb begin
    valid_next = entry_valid;
    if (take) begin
      if (write_word[0]) begin
        valid_next[7:4] = 4'd0;
      end else begin
        valid_next[3:0] = 4'd0;
      end
    end
    if (restart) begin
      valid_next = 8'd0;
    end
    if (dm_valid) begin
      valid_next[target] = 1'b1;
    end
  end

  // A sof drops every held transfer of the frame it interrupts.
  always_comb begin
    freed = 4'd0;
    if (restart) begin
      for (int index = 0; index < 8; index++) begin
        freed = freed + {3'd0, entry_valid[index]};
      end
    end else if (take) begin
      freed = 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= 8'd0;
      input_pointer <= 3'd0;
    end else begin
      entry_valid <= valid_next;
      if (dm_valid) begin
        input_pointer <= target + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row writer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      write_word <= 5'd0;
      write_slot <= 3'd0;
      row        <= 12'd0;
      stripe     <= 4'd0;
    end else if (restart) begin
      active     <= 1'b1;
      write_word <= 5'd0;
      write_slot <= 3'd0;
      row        <= 12'd0;
      stripe     <= 4'd0;
    end else if (take) begin
      write_word <= write_word + 5'd1;
      if (row_written) begin
        write_slot <= write_slot + 3'd1;
        if (row == height_max) begin
          row <= 12'd0;
          if (stripe == stripe_max) begin
            active <= 1'b0;
          end else begin
            stripe <= stripe + 4'd1;
          end
        end else begin
          row <= row + 12'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // Freed entries return one credit pulse a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= 4'd0;
      dm_credit <= 1'b0;
    end else begin
      pending   <= pending + freed - {3'd0, pending != 4'd0};
      dm_credit <= pending != 4'd0;
    end
  end

endmodule

// ===========================================================================
// taa_reproj_intake.sv : depth-motion lane buffer and row writer
// ===========================================================================

module taa_reproj_intake #(
  // Transfers held, in groups of four columns a word
  parameter int ENTRIES = 8
) (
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

  // Transfer c of a frame goes to entry c mod ENTRIES, so each group of four
  // entries holds one row-store word of four columns, and word w is written
  // from group w mod GROUPS.
  localparam int POINTER = $clog2(ENTRIES);
  localparam int GROUPS  = ENTRIES / 4;
  localparam int GROUP   = $clog2(GROUPS);

  logic [ENTRIES-1:0][63:0] entry;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       valid_next;
  logic [POINTER-1:0]       input_pointer;
  logic [POINTER-1:0]       target;
  logic [GROUP-1:0]         group;

  logic [2:0]       write_slot;
  logic [11:0]      row;
  logic [3:0]       stripe;
  logic             active;
  logic [3:0]       half_valid;
  logic             complete;
  logic             take;
  logic [POINTER:0]       freed;
  logic [POINTER:0]       pending;

  assign restart = dm_valid && dm_sof;
  assign target  = restart ? '0 : input_pointer;

  // With a power-of-two group count the word count's low bits name the
  // group, since a row holds 32 words.
  if (GROUPS == 2 ** GROUP) begin : g_group_bits
    assign group = write_word[GROUP-1:0];
  end else begin : g_group_count
    always_ff @(posedge clk) begin
      if (rst || restart) begin
        group <= '0;
      end else if (take) begin
        group <= (group == GROUP'(GROUPS - 1)) ? '0 : group + GROUP'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    taa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (dm_valid && target == POINTER'(index)),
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
  assign half_valid  = entry_valid[4*group +: 4];
  assign complete    = &half_valid;
  assign store_write = complete && active && !ring_full && !hold;
  assign take        = complete && (!active || (!ring_full && !hold));
  assign store_addr  = {write_slot, write_word};
  assign row_written = store_write && (write_word == 5'd31);

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      store_left[32*column +: 32]  = entry[{group, 2'(column)}][31:0];
      store_right[32*column +: 32] = entry[{group, 2'(column)}][63:32];
    end
  end

  always_comb begin
    valid_next = entry_valid;
    if (take) begin
      valid_next[4*group +: 4] = 4'd0;
    end
    if (restart) begin
      valid_next = '0;
    end
    if (dm_valid) begin
      valid_next[target] = 1'b1;
    end
  end

  // A sof drops every held transfer of the frame it interrupts.
  always_comb begin
    freed = '0;
    if (restart) begin
      for (int index = 0; index < ENTRIES; index++) begin
        freed = freed + (POINTER+1)'(entry_valid[index]);
      end
    end else if (take) begin
      freed = (POINTER+1)'(4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      input_pointer <= '0;
    end else begin
      entry_valid <= valid_next;
      if (dm_valid) begin
        input_pointer <= (target == POINTER'(ENTRIES - 1)) ? '0 : target + POINTER'(1);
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
      pending   <= '0;
      dm_credit <= 1'b0;
    end else begin
      pending   <= pending + freed - (POINTER+1)'(pending != '0);
      dm_credit <= pending != '0;
    end
  end

endmodule

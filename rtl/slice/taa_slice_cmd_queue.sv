// ===========================================================================
// taa_slice_cmd_queue.sv : gather command queue and issue register
// ===========================================================================

module taa_slice_cmd_queue #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_scan_en,

  // Command link
  input  logic            cmd_valid,
  // The band column (7:1) and last_row (46) are carried for reprojection's
  // own use and are not needed to issue or resolve a command.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]     cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            cmd_credit,

  // Issue register
  input  logic            issue_go,
  output logic            issue_valid,
  output logic            issue_eye,
  output logic            issue_own_valid,
  output logic            issue_cross_valid,
  output logic [2:0]      issue_fx,
  output logic [2:0]      issue_fy,
  output logic            issue_frame_start,
  output logic            issue_new_row,
  output logic [3:0]      issue_slot,
  output logic [2:0]      issue_row_even,
  output logic [1:0][6:0] issue_column,
  output logic [1:0][4:0] issue_word_even,
  output logic [1:0][1:0] issue_use
);

  // The issue register is one of the DEPTH entries, so the store holds one less
  localparam int STORED        = DEPTH - 1;
  localparam int POINTER_BITS  = $clog2(STORED);
  localparam int COUNT_BITS    = $clog2(STORED + 1);
  localparam int ENTRY_BITS    = 46;

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------

  logic        command_eye;
  logic        command_own_valid;
  logic        command_cross_valid;
  logic [6:0]  command_own_x0;
  logic [6:0]  command_cross_x0;
  logic [3:0]  command_slot;
  logic [2:0]  command_fx;
  logic [2:0]  command_fy;
  logic [11:0] command_row;
  logic        command_frame_start;

  assign command_eye         = cmd_data[0];
  assign command_own_valid   = cmd_data[8];
  assign command_cross_valid = cmd_data[9];
  assign command_own_x0      = cmd_data[16:10];
  assign command_cross_x0    = cmd_data[23:17];
  assign command_slot        = cmd_data[27:24];
  assign command_fx          = cmd_data[30:28];
  assign command_fy          = cmd_data[33:31];
  assign command_row         = cmd_data[45:34];
  assign command_frame_start = cmd_data[47];

  // ---------------------------------------------------------------------------
  // Precomputed issue fields
  // ---------------------------------------------------------------------------

  // Footprints are regrouped by the eye whose banks they read, and the
  // address parts of the even slot and even word column are formed here, so
  // the issue cycle is left with arbitration and the collar multiplexer.
  logic [1:0]      footprint_valid;
  logic [1:0][6:0] footprint_column;
  logic [1:0][4:0] footprint_word_even;
  logic [1:0][1:0] footprint_use;
  logic [2:0]      row_even;
  logic            new_row;
  logic [11:0]     last_row;

  assign footprint_valid[0]  = command_eye ? command_cross_valid : command_own_valid;
  assign footprint_valid[1]  = command_eye ? command_own_valid : command_cross_valid;
  assign footprint_column[0] = command_eye ? command_cross_x0 : command_own_x0;
  assign footprint_column[1] = command_eye ? command_own_x0 : command_cross_x0;

  for (genvar eye = 0; eye < 2; eye++) begin : g_footprint
    assign footprint_word_even[eye] = footprint_column[eye][6:2] + 5'(footprint_column[eye][1]);
    assign footprint_use[eye][0]    = footprint_valid[eye] & (!footprint_column[eye][1] | footprint_column[eye][0]);
    assign footprint_use[eye][1]    = footprint_valid[eye] & (footprint_column[eye][1] | footprint_column[eye][0]);
  end

  assign row_even = command_slot[3:1] + 3'(command_slot[0]);
  assign new_row  = (command_row != last_row);

  always_ff @(posedge clk)
    if (cmd_valid)
      last_row <= command_row;

  logic [ENTRY_BITS-1:0] incoming;

  assign incoming = {command_eye,
                     command_own_valid,
                     command_cross_valid,
                     command_fx,
                     command_fy,
                     command_frame_start,
                     new_row,
                     command_slot,
                     row_even,
                     footprint_column,
                     footprint_word_even,
                     footprint_use};

  // ---------------------------------------------------------------------------
  // Entry store
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]   stored_entry [STORED];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored_count;
  logic                    stored_empty;
  logic                    issue_load;
  logic                    store_write;
  logic                    store_read;

  assign stored_empty = (stored_count == '0);
  assign issue_load   = !issue_valid || issue_go;
  assign store_read   = issue_load && !stored_empty;
  assign store_write  = cmd_valid && !(issue_load && stored_empty);

  for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    taa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == POINTER_BITS'(entry)),
      .test_enable (test_scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= incoming;

    assign stored_entry[entry] = value;
  end

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
    end else begin
      if (store_write)
        write_pointer <= (write_pointer == POINTER_BITS'(STORED - 1)) ? '0 : write_pointer + 1'b1;
      if (store_read)
        read_pointer <= (read_pointer == POINTER_BITS'(STORED - 1)) ? '0 : read_pointer + 1'b1;
      stored_count <= stored_count + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] issue_entry;

  always_ff @(posedge clk)
    if (issue_load)
      issue_entry <= stored_empty ? incoming : stored_entry[read_pointer];

  always_ff @(posedge clk)
    if (rst) begin
      issue_valid <= 1'b0;
      cmd_credit  <= 1'b0;
    end else begin
      if (issue_load)
        issue_valid <= !stored_empty || cmd_valid;
      cmd_credit <= issue_go;
    end

  assign {issue_eye,
          issue_own_valid,
          issue_cross_valid,
          issue_fx,
          issue_fy,
          issue_frame_start,
          issue_new_row,
          issue_slot,
          issue_row_even,
          issue_column,
          issue_word_even,
          issue_use} = issue_entry;

endmodule

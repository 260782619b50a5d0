// ===========================================================================
// fakeram_256x64.sv : simulation model of the 256x64 macro
// ===========================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic        stuck;
  string       name;
  string       path;
  string       raw;

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------

  // +corrupt=NAME holds read data bit 0 at 1 in every instance whose
  // hierarchical path contains NAME.
  initial begin
    raw   = $sformatf("%m");
    stuck = 1'b0;
    path  = "";
    // A netlist names the macro by an escaped flat name (u_history/u_bank5),
    // so the path is matched with slashes read as dots and escapes dropped.
    foreach (raw[i]) begin
      if (raw[i] == "/") begin
        path = {path, "."};
      end else if (raw[i] != "\\" && raw[i] != " ") begin
        path = {path, raw[i]};
      end
    end
    if ($value$plusargs("corrupt=%s", name) && (name.len() > 0)) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      $display("%m: read data bit 0 stuck at 1");
    end
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  // A read during a write of the same address returns the old word. The read
  // data is unknown after a cycle with ce_in low, as in the kit model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {63'd0, stuck};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

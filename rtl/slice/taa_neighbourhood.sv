// ===========================================================================
// taa_neighbourhood.sv : 3x3 YCoCg bounds of the colour stream
// ===========================================================================

module taa_neighbourhood (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         step_valid,
  input  logic         step_record,
  input  logic [31:0]  top,
  input  logic [31:0]  middle,
  input  logic [31:0]  bottom,
  output logic         record_valid,
  output logic [143:0] record
);

  // Steps arrive as columns of three rows, the two eyes alternating. A step
  // gives the bounds of its own column. The record of column i - 1 is formed
  // from the columns two and four steps back, which belong to the same eye.
  // record holds the bounds in the order of the record (Y, Co, Cg, each
  // minimum then maximum) and the current colour packed in bits 143:112.

  function automatic logic [18:0] minimum3(input logic signed [18:0] a,
                                           input logic signed [18:0] b,
                                           input logic signed [18:0] c);
    if (a <= b && a <= c)
      return a;
    else if (b <= c)
      return b;
    else
      return c;
  endfunction

  function automatic logic [18:0] maximum3(input logic signed [18:0] a,
                                           input logic signed [18:0] b,
                                           input logic signed [18:0] c);
    if (a >= b && a >= c)
      return a;
    else if (b >= c)
      return b;
    else
      return c;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------

  logic [2:0] valid;
  logic [2:0] keep;

  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else if (advance)
      valid <= {valid[1:0], step_valid};

  always_ff @(posedge clk)
    if (advance)
      keep <= {keep[1:0], step_record};

  // ---------------------------------------------------------------------------
  // Unpack
  // ---------------------------------------------------------------------------

  logic [31:0] pixel [3];
  logic [47:0] unpacked [3];
  logic [47:0] rgb [3];
  logic [31:0] centre_rgb;

  assign pixel[0] = top;
  assign pixel[1] = middle;
  assign pixel[2] = bottom;

  for (genvar row = 0; row < 3; row++) begin : g_unpack
    taa_colour_unpack u_unpack (
      .colour (pixel[row]),
      .red    (unpacked[row][15:0]),
      .green  (unpacked[row][31:16]),
      .blue   (unpacked[row][47:32])
    );
  end

  always_ff @(posedge clk)
    if (advance) begin
      rgb        <= unpacked;
      centre_rgb <= middle;
    end

  // ---------------------------------------------------------------------------
  // YCoCg
  // ---------------------------------------------------------------------------

  logic [17:0] y_row [3];
  logic [18:0] co_row [3];
  logic [18:0] cg_row [3];
  logic [17:0] y [3];
  logic [18:0] co [3];
  logic [18:0] cg [3];
  logic [31:0] centre_ycocg;

  for (genvar row = 0; row < 3; row++) begin : g_ycocg
    taa_ycocg u_ycocg (
      .red   (rgb[row][15:0]),
      .green (rgb[row][31:16]),
      .blue  (rgb[row][47:32]),
      .y     (y_row[row]),
      .co    (co_row[row]),
      .cg    (cg_row[row])
    );
  end

  always_ff @(posedge clk)
    if (advance) begin
      y            <= y_row;
      co           <= co_row;
      cg           <= cg_row;
      centre_ycocg <= centre_rgb;
    end

  // ---------------------------------------------------------------------------
  // Column bounds
  // ---------------------------------------------------------------------------

  logic [111:0] column;
  logic [31:0]  column_centre;

  always_ff @(posedge clk)
    if (advance) begin
      column[17:0]   <= 18'(minimum3({1'b0, y[0]}, {1'b0, y[1]}, {1'b0, y[2]}));
      column[35:18]  <= 18'(maximum3({1'b0, y[0]}, {1'b0, y[1]}, {1'b0, y[2]}));
      column[54:36]  <= minimum3(co[0], co[1], co[2]);
      column[73:55]  <= maximum3(co[0], co[1], co[2]);
      column[92:74]  <= minimum3(cg[0], cg[1], cg[2]);
      column[111:93] <= maximum3(cg[0], cg[1], cg[2]);
      column_centre  <= centre_ycocg;
    end

  // ---------------------------------------------------------------------------
  // Row bounds over three columns of one eye
  // ---------------------------------------------------------------------------

  logic [111:0] previous [4];
  logic [31:0]  previous_centre [2];

  always_ff @(posedge clk)
    if (advance && valid[2]) begin
      previous        <= {column, previous[0:2]};
      previous_centre <= {column_centre, previous_centre[0]};
    end

  assign record_valid = advance && valid[2] && keep[2];

  assign record[17:0]    = 18'(minimum3({1'b0, column[17:0]}, {1'b0, previous[1][17:0]}, {1'b0, previous[3][17:0]}));
  assign record[35:18]   = 18'(maximum3({1'b0, column[35:18]}, {1'b0, previous[1][35:18]}, {1'b0, previous[3][35:18]}));
  assign record[54:36]   = minimum3(column[54:36], previous[1][54:36], previous[3][54:36]);
  assign record[73:55]   = maximum3(column[73:55], previous[1][73:55], previous[3][73:55]);
  assign record[92:74]   = minimum3(column[92:74], previous[1][92:74], previous[3][92:74]);
  assign record[111:93]  = maximum3(column[111:93], previous[1][111:93], previous[3][111:93]);
  assign record[143:112] = previous_centre[1];

endmodule

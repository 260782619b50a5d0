// ===========================================================================
// taa_top_slice_control.sv : frame start and configuration stage of a slice
// ===========================================================================

module taa_top_slice_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [7:0]  cfg_alpha,
  input  logic [11:0] cfg_height,
  input  logic [15:0] cfg_rows,
  output logic        slice_frame_start,
  output logic [7:0]  slice_cfg_alpha,
  output logic [11:0] slice_cfg_height,
  output logic [15:0] slice_cfg_rows
);

  // Each slice's copy stands beside its slice. Synthesis merges equal
  // registers, and the one set left drove all four slices over up to 500 um
  // (-267 ps at slice 3's cfg_alpha, top-grt-7), so the copies are kept.

  // Frame start pulse
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_frame_start <= 1'b0;
    end else begin
      slice_frame_start <= frame_start;
    end
  end

  // Configuration, stable between frame starts
  (* keep *)
  always_ff @(posedge clk) begin
    slice_cfg_alpha  <= cfg_alpha;
    slice_cfg_height <= cfg_height;
    slice_cfg_rows   <= cfg_rows;
  end

endmodule

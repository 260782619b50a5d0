// ===========================================================================
// taa_top_apb_pins.sv : APB registers beside the pins
// ===========================================================================

module taa_top_apb_pins (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata_next,
  input  logic        pready_next,
  input  logic        pslverr_next
);

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      psel    <= 1'b0;
      penable <= 1'b0;
    end else begin
      psel    <= apb_psel;
      penable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite <= apb_pwrite;
    paddr  <= apb_paddr;
    pwdata <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The response is decided in the register file and registered here. A
  // pclk cycle leaves ample time for the wire from the control region.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= pready_next;
      apb_pslverr <= pslverr_next;
      apb_prdata  <= prdata_next;
    end
  end

endmodule

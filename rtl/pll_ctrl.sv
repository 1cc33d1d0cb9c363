// ----------------------------------------------------------------------------
// pll_ctrl.sv    PLL configuration registers on the reference clock
// ----------------------------------------------------------------------------

module pll_ctrl (
  input  logic        clk_ref,
  input  logic        ref_rst_n,
  input  logic        scan_mode,

  // PLL settings hand-off, receiving end
  input  logic        pll_valid,
  input  logic [11:0] pll_data,

  // PLL configuration pins
  output logic [6:0]  pll_fbdiv,
  output logic [3:0]  pll_refdiv,
  output logic        pll_bypass
);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  localparam logic [6:0] FBDIV_RESET  = 7'd53;
  localparam logic [3:0] REFDIV_RESET = 4'd5;

  logic [6:0] fbdiv_q;
  logic [3:0] refdiv_q;
  logic       bypass_q;

  // Every message is taken in the cycle it arrives (receiving end ready tied
  // high), so all pins change on one reference edge.
  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      fbdiv_q  <= FBDIV_RESET;
      refdiv_q <= REFDIV_RESET;
      bypass_q <= 1'b0;
    end else if (pll_valid) begin
      fbdiv_q  <= pll_data[6:0];
      refdiv_q <= pll_data[10:7];
      bypass_q <= pll_data[11];
    end
  end

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  assign pll_fbdiv  = fbdiv_q;
  assign pll_refdiv = refdiv_q;
  assign pll_bypass = bypass_q || scan_mode;

endmodule

// ----------------------------------------------------------------------------
// pll_observe_pkg.sv    PLL configuration pins as the testbench sees them
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package pll_observe_pkg;

  // {bypass, fbdiv, refdiv}
  typedef logic [11:0] pll_pins_t;

  pll_pins_t history[$];
  realtime   history_time[$];
  pll_pins_t pins_now;
  int        edges = 0;

  // Called by the PLL model at every reference edge; keeps each new value once
  function automatic void sample(input logic bypass, input logic [6:0] fbdiv, input logic [3:0] refdiv,
                                 input realtime now);
    pll_pins_t pins;
    pins = {bypass, fbdiv, refdiv};
    edges++;
    if (history.size() == 0 || history[history.size() - 1] !== pins) begin
      history.push_back(pins);
      history_time.push_back(now);
    end
    pins_now = pins;
  endfunction

  // PLL_CFG value in pin order
  function automatic pll_pins_t pins_of(input logic [31:0] config_value);
    /* verilator no_inline_task */
    return {config_value[16], config_value[6:0], config_value[11:8]};
  endfunction

endpackage

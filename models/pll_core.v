// ----------------------------------------------------------------------------
// pll_core.v    Behavioral model of the clock synthesizer macro
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pll_core #(
  parameter integer LOCK_NS       = 2000,
  parameter integer REF_PERIOD_PS = 10000
) (
  input  wire       ref_clk,
  input  wire       bypass,
  input  wire [6:0] fbdiv,
  input  wire [3:0] refdiv,
  output wire       clk_out,
  output wire       lock
);

  integer  change_count   = 0;
  integer  locked_count   = -1;
  realtime settle_start   = 0.0;
  reg      vco_clk        = 1'b0;
  wire     lock_state;
  integer  phase_error;
  integer  half_period_ps;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // The plusarg +pll_lock_ns=N shortens the lock time for a testbench.
  function automatic integer lock_time_ns();
    integer value;
    if ($value$plusargs("pll_lock_ns=%d", value)) begin
      return value;
    end
    return LOCK_NS;
  endfunction

  function automatic bit settings_valid(input [6:0] feedback, input [3:0] reference);
    return (^{feedback, reference} !== 1'bx) && (feedback != 7'd0) && (reference != 4'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------

  always @(fbdiv or refdiv) begin
    settle_start = $realtime;
    change_count = change_count + 1;
  end

  // Lock holds the change count at which it was reached, so any later change
  // of the dividers drops it at once.
  assign lock_state = (locked_count == change_count);

  initial begin
    forever begin
      if (locked_count == change_count || !settings_valid(fbdiv, refdiv)) begin
        @(change_count);
      end else if ($realtime < settle_start + lock_time_ns() - 0.0005) begin
        #(settle_start + lock_time_ns() - $realtime);
      end else begin
        locked_count = change_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oscillator
  // ---------------------------------------------------------------------------

  // Half periods are whole picoseconds. The remainder is carried to the next
  // half period, so fbdiv periods take exactly refdiv reference periods.
  initial begin
    phase_error = 0;
    forever begin
      if (lock_state) begin
        half_period_ps = (phase_error + REF_PERIOD_PS * refdiv) / (2 * fbdiv);
        phase_error    = (phase_error + REF_PERIOD_PS * refdiv) % (2 * fbdiv);
        #(half_period_ps / 1000.0);
        vco_clk = ~vco_clk;
      end else begin
        vco_clk     = 1'b0;
        phase_error = 0;
        @(posedge lock_state);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign clk_out = bypass ? ref_clk : (lock_state & vco_clk);
  assign lock    = lock_state;

  // ---------------------------------------------------------------------------
  // Testbench observation
  // ---------------------------------------------------------------------------

  // The configuration pins as each reference edge samples them, recorded in
  // the testbench package pll_observe_pkg, which is compiled ahead of this model.
  always @(posedge ref_clk) begin
    pll_observe_pkg::sample(bypass, fbdiv, refdiv, $realtime);
  end

endmodule

// ----------------------------------------------------------------------------
// power_window_tb.sv    Testbench run ended at a power window's end
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_window_tb;

  gdc_tb bench ();

  // --------------------------------------------------------------------------
  // Stream record
  // --------------------------------------------------------------------------

  // The same stream line is printed by a whole run and by a run cut at the
  // window's end, so that the two can be compared. The stream times are the
  // exact edges behind the load_start_ns and load_end_ns figures.
  function automatic void print_stream(input string how);
    $display("power_window: %s at %0.3f ns, stream %0d ps to %0d ps, %0d beats, %0d ready drops",
             how, $realtime, $rtoi(bench.u_isp.first_valid * 1000.0 + 0.5),
             $rtoi(bench.u_isp.last_valid * 1000.0 + 0.5), bench.u_isp.beats_accepted,
             bench.u_isp.ready_drops);
  endfunction

  // --------------------------------------------------------------------------
  // End of the window
  // --------------------------------------------------------------------------

  // The run stops 50 ps behind the window's last edge, before the stream
  // source drives its next beat 100 ps behind the edge.
  longint window_end_ps = 0;
  bit     cut           = 0;

  initial begin
    if ($value$plusargs("window_end_ps=%d", window_end_ps)) begin
      #((window_end_ps + 50) * 1.0e-3);
      cut = 1;
      print_stream("cut");
      $finish;
    end
  end

  final begin
    if (!cut) print_stream("ended");
  end

endmodule

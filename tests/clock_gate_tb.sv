// ----------------------------------------------------------------------------
// clock_gate_tb.sv    Root clock gates against the idle window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package gate_observe_pkg;

  // Lane gates 0 to 3, then the line buffer, the bank write side and the table
  localparam int GATES = 7;

  string       names [GATES] = '{"lane 0", "lane 1", "lane 2", "lane 3", "line buffer", "bank write", "table"};
  int unsigned busy_edges [GATES];
  int unsigned idle_edges [GATES];
  realtime     busy_start  = 0.0;
  realtime     busy_end    = 0.0;
  realtime     idle_start  = 0.0;
  realtime     idle_end    = 0.0;

  // Root gate of an instance path, in the RTL or in a flat netlist, or -1
  function automatic int index_of(input string path);
    int at;
    at = sram_observe_pkg::number_after(path, "g_lane_gate");
    if (at >= 0) return at;
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_lbuf_gate") return 4;
      if (path.substr(i, i + 10) == "u_bank_gate") return 5;
      if (i + 12 <= path.len() && path.substr(i, i + 11) == "u_table_gate") return 6;
    end
    return -1;
  endfunction

  function automatic void count_edge(input int gate, input realtime now);
    if (gate < 0 || gate >= GATES) return;
    if (now >= busy_start && now <= busy_end) busy_edges[gate]++;
    if (now >= idle_start && now <= idle_end) idle_edges[gate]++;
  endfunction

endpackage

// Counts the gated clock's edges of every kit clock gate cell
module gate_observer (
  input wire GCLK
);

  int gate;

  initial gate = gate_observe_pkg::index_of($sformatf("%m"));

  always @(posedge GCLK) gate_observe_pkg::count_edge(gate, $realtime);

endmodule

bind ICGx1_ASAP7_75t_R gate_observer u_gate_observer (.GCLK(GCLK));

module clock_gate_tb;

  gdc_tb bench ();

  // --------------------------------------------------------------------------
  // Windows from the idle run
  // --------------------------------------------------------------------------

  // The frame streams from its first beat to its last, and the idle window
  // is the one that the run reports.
  initial begin
    gate_observe_pkg::busy_end   = 1.0e12;
    gate_observe_pkg::idle_start = 1.0e12;
    gate_observe_pkg::idle_end   = 0.0;
    while (bench.u_isp.beats_accepted == 0) @(posedge bench.clk_fabric);
    gate_observe_pkg::busy_start = $realtime;
    while (!bench.u_isp.idle()) @(posedge bench.clk_fabric);
    gate_observe_pkg::busy_end = $realtime;
    while (bench.idle_window_start == 0.0) @(posedge bench.clk_fabric);
    gate_observe_pkg::idle_start = bench.idle_window_start;
    gate_observe_pkg::idle_end   = bench.idle_window_end;
  end

  // --------------------------------------------------------------------------
  // Check after the idle window
  // --------------------------------------------------------------------------

  // Each root gate runs its clock while the frame streams and stops it in
  // the idle window. The check runs before the bench prints its verdict.
  initial begin
    while (bench.idle_window_end == 0.0) @(posedge bench.clk_fabric);
    #(bench.idle_window_end - $realtime + 1.0);
    for (int g = 0; g < gate_observe_pkg::GATES; g++) begin
      $display("clock gate %s: %0d edges while streaming, %0d in the idle window", gate_observe_pkg::names[g],
               gate_observe_pkg::busy_edges[g], gate_observe_pkg::idle_edges[g]);
      if (gate_observe_pkg::busy_edges[g] == 0) bench.fail($sformatf("clock gate %s off while its unit has work", gate_observe_pkg::names[g]));
      if (gate_observe_pkg::idle_edges[g] != 0) bench.fail($sformatf("clock gate %s on in the idle window", gate_observe_pkg::names[g]));
    end
  end

endmodule

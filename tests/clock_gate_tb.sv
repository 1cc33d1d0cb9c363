// ----------------------------------------------------------------------------
// clock_gate_tb.sv    Clock gates against idle and wake-up windows
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package gate_observe_pkg;

  // Root gates: lanes 0 to 3, the line buffer, the bank write side and the table
  localparam int LANE_GATES = 4;
  localparam int TABLE      = 6;
  localparam int ROOT_GATES = 7;

  // Gates of the drain, the register banks and the receivers
  localparam int DRAIN     = 7;
  localparam int SET       = 8;
  localparam int COMMITTED = 9;
  localparam int CONTROL   = 10;
  localparam int COUNT     = 11;
  localparam int PENDING   = 12;
  localparam int ACTIVE    = 13;
  localparam int BEAT      = 14;
  localparam int GATES     = 15;

  string names [GATES] = '{"lane 0", "lane 1", "lane 2", "lane 3", "line buffer", "bank write", "table",
                           "drain", "set", "committed", "control", "count", "pending", "active", "beat"};

  // Instance names in the RTL, also found in the flattened names of a netlist
  string instances [GATES] = '{"", "", "", "", "u_lbuf_gate", "u_bank_gate", "u_table_gate",
                               "u_drain_gate", "u_set_gate", "u_committed_gate", "u_control_gate",
                               "u_count_gate", "u_pending_gate", "u_active_gate", "u_beat_gate"};

  // Streaming, idle, quiet, commit, frame, reset and after-reset windows
  localparam int STREAMING = 0;
  localparam int IDLE      = 1;
  localparam int QUIET     = 2;
  localparam int COMMIT    = 3;
  localparam int FRAME     = 4;
  localparam int RESET     = 5;
  localparam int REARM     = 6;
  localparam int WINDOWS   = 7;

  // A window counts from a start above zero to an end, or on while the end is zero
  realtime     window_start   [WINDOWS];
  realtime     window_end     [WINDOWS];
  int unsigned window_edges   [WINDOWS][GATES];
  int unsigned window_enables [WINDOWS][GATES];
  int          instances_found [GATES];

  function automatic bit contains(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1;
    end
    return 0;
  endfunction

  // Gate of an instance path, in the RTL or in a flat netlist, or -1
  function automatic int index_of(input string path);
    int lane;
    lane = sram_observe_pkg::number_after(path, "g_lane_gate");
    if (lane >= 0) return lane;
    for (int g = LANE_GATES; g < GATES; g++) begin
      if (contains(path, instances[g])) return g;
    end
    return -1;
  endfunction

  function automatic bit in_window(input int window, input realtime now);
    return window_start[window] > 0.0 && now >= window_start[window] && (window_end[window] == 0.0 || now <= window_end[window]);
  endfunction

  function automatic void count_edge(input int gate, input realtime now);
    if (gate < 0) return;
    for (int w = 0; w < WINDOWS; w++) if (in_window(w, now)) window_edges[w][gate]++;
  endfunction

  function automatic void count_enable(input int gate, input realtime now);
    if (gate < 0) return;
    for (int w = 0; w < WINDOWS; w++) if (in_window(w, now)) window_enables[w][gate]++;
  endfunction

endpackage

// Gated clock edges, and the enable as the cell samples it while its clock is low
module gate_observer (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  int gate;

  initial begin
    gate = gate_observe_pkg::index_of($sformatf("%m"));
    if (gate >= 0) gate_observe_pkg::instances_found[gate]++;
  end

  always @(posedge GCLK) gate_observe_pkg::count_edge(gate, $realtime);

  always @(negedge CLK) if (ENA === 1'b1) gate_observe_pkg::count_enable(gate, $realtime);

endmodule

bind ICGx1_ASAP7_75t_R gate_observer u_gate_observer (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

module clock_gate_tb;

  import gate_observe_pkg::*;

  gdc_tb bench ();

  string window_names [WINDOWS] = '{"while streaming", "in the idle window", "in the quiet window with two writes",
                                    "around a commit", "in the frame after idle", "during the fabric reset",
                                    "after the fabric reset"};

  // Edge count of one gate in a window, against a least and a most
  function automatic void expect_edges(input int gate, input int window, input int least, input int most);
    int unsigned count;
    count = window_edges[window][gate];
    $display("clock gate %s: %0d edges %s", names[gate], count, window_names[window]);
    if (count < least || count > most) begin
      bench.fail($sformatf("clock gate %s: %0d edges %s, expected %0d to %0d", names[gate], count,
                           window_names[window], least, most));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  // The first frame streams from its first beat to its last
  initial begin
    while (bench.u_isp.beats_accepted == 0) @(posedge bench.clk_fabric);
    window_start[STREAMING] = $realtime;
    while (!bench.u_isp.idle()) @(posedge bench.clk_fabric);
    window_end[STREAMING] = $realtime;
  end

  // The others as the bench sets them, each start at or before its first edge
  always @(bench.idle_window_start)   window_start[IDLE]   = bench.idle_window_start;
  always @(bench.idle_window_end)     window_end[IDLE]     = bench.idle_window_end;
  always @(bench.write_window_start)  window_start[QUIET]  = bench.write_window_start;
  always @(bench.write_window_end)    window_end[QUIET]    = bench.write_window_end;
  always @(bench.commit_window_start) window_start[COMMIT] = bench.commit_window_start;
  always @(bench.commit_window_end)   window_end[COMMIT]   = bench.commit_window_end;
  always @(bench.wake_window_start)   window_start[FRAME]  = bench.wake_window_start;
  always @(bench.wake_window_end)     window_end[FRAME]    = bench.wake_window_end;
  always @(bench.reset_window_start)  window_start[RESET]  = bench.reset_window_start;
  always @(bench.reset_window_end)    window_end[RESET]    = bench.reset_window_end;
  always @(bench.rearm_window_start)  window_start[REARM]  = bench.rearm_window_start;
  always @(bench.rearm_window_end)    window_end[REARM]    = bench.rearm_window_end;

  // --------------------------------------------------------------------------
  // Streaming and idle windows
  // --------------------------------------------------------------------------

  // Every gate is found once, and the check runs before the bench prints its verdict
  initial begin
    while (bench.idle_window_end == 0.0) @(posedge bench.clk_fabric);
    #(bench.idle_window_end - $realtime + 1.0);
    for (int g = 0; g < GATES; g++) begin
      if (instances_found[g] != 1) bench.fail($sformatf("clock gate %s found %0d times", names[g], instances_found[g]));
    end

    // Root gates, the drain and the beat decode run while the frame streams
    for (int g = 0; g < ROOT_GATES; g++) expect_edges(g, STREAMING, 1, 1 << 30);
    expect_edges(DRAIN, STREAMING, 1, 1 << 30);
    expect_edges(BEAT, STREAMING, 1, 1 << 30);

    // Every gate off, with its enable low, once the frame is done
    for (int g = 0; g < GATES; g++) begin
      expect_edges(g, IDLE, 0, 0);
      if (window_enables[IDLE][g] != 0) bench.fail($sformatf("clock gate %s has its enable high in the idle window", names[g]));
    end
  end

  // --------------------------------------------------------------------------
  // Windows of the gates run
  // --------------------------------------------------------------------------

  // Each window is checked once it has closed, so a run that hangs later still reports it
  task automatic wait_closed(input int window);
    while (window_end[window] == 0.0 || $realtime <= window_end[window] + 1.0) @(posedge bench.clk_fabric);
  endtask

  // Two writes in a quiet window pass one edge each, to the set and control banks
  initial begin
    wait_closed(QUIET);
    for (int g = 0; g < GATES; g++) begin
      if (g == SET || g == CONTROL) expect_edges(g, QUIET, 1, 1);
      else                          expect_edges(g, QUIET, 0, 0);
    end
  end

  // A commit loads the committed copy once and the pending set, not the active set
  initial begin
    wait_closed(COMMIT);
    for (int g = 0; g < GATES; g++) begin
      if (g == COMMITTED)    expect_edges(g, COMMIT, 1, 1);
      else if (g == PENDING) expect_edges(g, COMMIT, 1, 1 << 30);
      else if (g != TABLE)   expect_edges(g, COMMIT, 0, 0);
    end
  end

  // A frame after idle opens the root gates, the beat decode, the drain, the switch and the count
  initial begin
    wait_closed(FRAME);
    for (int g = 0; g < GATES; g++) begin
      if (g == ACTIVE || g == COUNT)                        expect_edges(g, FRAME, 1, 1);
      else if (g inside {SET, COMMITTED, CONTROL, PENDING}) expect_edges(g, FRAME, 0, 0);
      else                                                  expect_edges(g, FRAME, 1, 1 << 30);
    end
  end

  // Gates of registers with a synchronous reset run through the reset
  initial begin
    wait_closed(RESET);
    for (int g = 0; g < GATES; g++) begin
      if (g inside {DRAIN, SET, COMMITTED, CONTROL, COUNT, BEAT}) expect_edges(g, RESET, 1, 1 << 30);
    end
  end

  // The reset set is sent again and becomes active
  initial begin
    wait_closed(REARM);
    expect_edges(PENDING, REARM, 1, 1 << 30);
    expect_edges(ACTIVE, REARM, 1, 1 << 30);
  end

endmodule

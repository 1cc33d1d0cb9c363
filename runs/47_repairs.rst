Repairs of the version 2 function
=================================

1. Faults
---------

Three faults of the version 2 function were found at the block's ports and in its RTL (ECO 1's sources, at 1.06 GHz
and on the 1.2 GHz grade).

- ``STATUS.BUSY`` is the synchronized core busy level or the drain's busy status. The core level is the input
  receiver's bank gate enable, whose tile-controller term covered used slots, messages, pending end-of-frame messages
  and slot clears, but not a frame end that the tile controller had not yet applied nor an open frame. When every band
  of a frame is fill, its slots are free at once, and for about three core cycles neither half reads busy, about 18
  ns after the frame's last beat and before its first burst.
- The settings receiver decided a switch in the cycle that decoded the next frame's start, while the input receiver's
  rule that such a start waits for its own switch compared it with ``settings_switch``, one cycle later. A frame F cut
  in that cycle was switched, and the next frame G loaded its row 1 and row 2 bounds from F's switch, so its rows came
  in before its own switch, found no slot and were written as fill with ``SLOT_MISS`` set. The tile controller
  likewise let a switch event clear the wait of a start event in the same cycle.
- The drain loaded ``tail_q`` and ``read_pointer_q``, which only the fabric reset clears, with ``kept_tail`` under the
  link reset, which asserts asynchronously with ``rst_n``. At an edge inside the setup window their bits could settle
  partly old and partly new, and ``kept_tail`` is computed from ``tail_q``, so the next edge did not repair them.

2. Mends and tests
------------------

The mends are in ``eco/repair.patch`` (specification, section 15), with one test of each fault, which ``make
repair-bench`` runs on the derivative's copy and on ECO 1's copy (verification document, section 10)::

    busy_status_tb on the repaired copy: pass, expected pass
    busy_status_tb on version 2: fail, expected fail
    ERROR 1153.857 ns: frame above the grid: STATUS.BUSY reads 0 at 1152.919 ns while FRAME_COUNT holds 0 in the same cycle
    cut_at_switch_tb on the repaired copy: pass, expected pass
    cut_at_switch_tb on version 2: fail, expected fail
    ERROR 47959.119 ns: offset 17, frame G after F as fill: tile (0,0) row 2 differs from the model (pixels 0 to 3 written 0fff0fff0fff0fff, expected 0b480fff0fff0fff)
    reset_capture_tb on the repaired copy: pass, expected pass
    reset_capture_tb on version 2: fail, expected fail
    ERROR 8745.091 ns: axi: awvalid fell or awaddr changed before awready (address 20040800 offered)

The first ``BUSY`` mend, the tile controller's term alone, removed the dip of about three core cycles, but the test's
check of the count register in the same cycle then found ``BUSY`` falling one fabric cycle before ``FRAME_COUNT``
counted the frame, since the count is loaded from the drain's done pulse. The drain's done pulse now counts as busy.
The test failed on a copy without that line::

    ERROR 1309.565 ns: frame above the grid: STATUS.BUSY reads 0 at 1308.627 ns while FRAME_COUNT holds 0 in the same cycle

The first queue-cut mend took the select from a two-stage synchronizer of the link reset. The test of the fault
passed, but the frozen bench's ``reset_core`` run failed on the derivative's copy (``signoff run
signoff/gdc_compact.toml --only lock,design,bench``)::

    fail run/test=reset_core,seed=2,pll_lock_ns=200: BENCH FAIL, after: ERROR 32165.093 ns: burst to 10030340 of
        abandoned frame 16 started at 28024.761 ns, after the reset at 28019.333 ns

The synchronizer put the cut two edges after the reset, and in between the address channel offered the next queued
burst, which then counted as started. The select now comes from one flip-flop that samples the link reset at a
``clk_fabric`` edge, so its bits settle together, and in the one cycle before the cut lands no burst starts on either
channel (an address or a first beat already offered stays offered). With that mend the frozen bench passed 16 of 16
items on the derivative's and the grade's copies, and ``make repair-bench`` passed as above.

The other registers that read an asynchronously asserted reset as data were read in the RTL of every domain: the
synchronous resets of the core, fabric and reference domains, the clock-gate enables that include a reset (the input
receiver's beat gate, the tile controller's table gate, the AHB register gates and the drain's gate), the drain's
read-pipeline release bits, live flags and response flags, and the bank read select. Each loads a constant under the
reset, which the next edge makes whole, since every reset stays asserted for at least two edges, or holds one bit. A
gate that a reset turns on clocks its registers once early, and the registers behind a gate that was off load their
own value or are reset at the next edge. No other register loads a value computed from its own state under an
asynchronously asserted reset.

3. Layouts
----------

The grade and the derivative were laid out again from synthesis with the repaired sources, at 8 threads, with the
flow and settings of their last releases. Release 1.3 and ECO 1 keep their sources and layouts.

The derivative closed on the first layout. ``make compact-signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS`` with
29 checks, every project check passed, and the routed repair split no clock net, where the layout before the repairs
had needed two splits for the kit's clock-slew rule at TT::

    SIGNOFF PASS gdc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_floorplan: spares, 109 groups of 15 cells, worst register distance 25.43 um (...), limit 30.0 um

The grade's first layout also gave ``SIGNOFF PASS`` with 29 checks (+41.6 ps of setup at SS, +4.6 ps of hold at FF), but two project
checks showed it short of its plan. ``make check-floorplan-final`` failed at two control-unit registers, and the
``clk_core`` skew came within 0.5 ps of the limit::

    check_floorplan: FAIL register u_isp_rx.u_beat_gate.u_icg of u_isp_rx has no spare group within 20.0 um (21.98 um)
    check_floorplan: FAIL register u_tile_ctrl.frame_tag_q$_SDFFE_PP0P_ of u_tile_ctrl has no spare group within 20.0 um (20.87 um)
    FIGURE clock_skew_clk_core_slow_ps 41.2

At the spares stage the worst ``tile_ctrl`` register already lay 21.25 um from a group, since the grade planned its
control-unit groups on a grid alone, and the input receiver's beat clock gate moved 4.4 um further in the tree
stage. The grade's settings now plan a group for every control-unit register beyond 15 um (``spare_unit_margin``
5.0, the rule that the derivative uses at 3.5 um), and build the tree to 32 ps in place of 36 ps, since the routed
tree came out 5.2 ps over its target. The second layout, from the floorplan on, is the grade's final layout.

The figures of the flow's own timer and of sign-off are listed below. The columns before the repairs are those of run
records ``41_grade_closure`` and ``46_compact_closure``.

=========================================  ============  ============  ============  ============  ============
Figure                                     Grade,        Grade,        Grade,        Derivative,   Derivative,
                                           before        layout 1      final         before        final
=========================================  ============  ============  ============  ============  ============
Cells after synthesis (sign-off)           76,652        76,747        76,747        75,129        75,251
Gcell edges over the adjusted capacity     45            10            7             17            39
Setup at SS, global route                  +29.3 ps      +30.8 ps      +29.1 ps      +26.6 ps      +25.0 ps
Setup at SS, final, the flow's timer       +20.0 ps      +34.0 ps      +26.3 ps      +39.6 ps      +32.8 ps
Setup at SS, sign-off                      +23.7 ps      +41.6 ps      +34.6 ps      +53.1 ps      +39.6 ps
Hold at FF, sign-off                       +7.0 ps       +4.6 ps       +6.6 ps       +8.0 ps       +7.3 ps
``clk_core`` skew at SS                    37.0 ps       41.2 ps       35.7 ps       34.5 ps       40.1 ps
Spare distances, final                     29.32, 19.98  29.38, 21.98  29.43, 15.12  25.76, 16.88  25.43, 16.85
Placed cells                               85,288        85,756        86,343        83,641        83,760
Hold buffers                               660           838           847           754           575
SLVT share                                 10.4%         11.9%         8.3%          7.3%          6.3%
=========================================  ============  ============  ============  ============  ============

Both final layouts signed off with their record runs (``make compact-signoff SIGNOFF_FLAGS=--record`` and ``make
grade-signoff SIGNOFF_FLAGS=--record``, in the build of commit 34682f0 with the grade's settings above), and every
project check passed on them, the repair tests and the PLL reset run among them::

    SIGNOFF PASS gdc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_floorplan: spares, 128 groups of 15 cells, worst register distance 29.43 um (...), limit 30.0 um
    FIGURE clock_skew_clk_core_slow_ps 35.7

The other figures of the two runs are listed below.

=========================================  ==========================  ==========================
Figure                                     ``gdc_1200``                ``gdc_compact``
=========================================  ==========================  ==========================
Setup at SS, ``shift``                     +101.3 ps                   +159.0 ps
Static drop, VDD and VSS                   1.57%, 1.50%                1.62%, 1.01%
PLL pair drop                              0.334%                      0.334%
Power, workload run                        98.2 mW                     88.1 mW
Idle standard-cell power                   3.1% (1.30 of 41.7 mW)      3.6% (1.35 of 37.1 mW)
Utilization (sign-off, with taps)          60.4%                       69.2%
Latency, scan chains, reset outputs        16, 16 of 16, 0             16, 16 of 16, 0
Mutants, coverage                          90%, 95%; 100%, 100%        90%, 95%; 100%, 100%
=========================================  ==========================  ==========================

The sustained runs were made again on both repaired copies. ``make compact-bench-sustained`` stalled in the same 283
of 1,082 runs as ECO 1's copy, all back-to-back runs of changing size, with the same worst figures (-7,711 and
-18,753 spare cycles); ``make grade-bench-sustained`` on the grade's repaired copy stalled in the same 315 of
1,084 runs as before the repairs (314 back-to-back runs of changing size and 332 pixels at +2 degrees with the loaded
set, 6 ready drops), with the same worst figures (-8,018 and -19,142 spare cycles, longest hold 22,927 core cycles). The input's behaviour in frames of one size is therefore unchanged by the
repairs, as the phase runs of run record ``48_ready_phases`` also showed.

Not run: a timing-annotated simulation of the netlists, the event runs outside sign-off (they ran as its extra
bench), and ``make grade-bench-phases`` through make (its runs were made by a script, record 48).

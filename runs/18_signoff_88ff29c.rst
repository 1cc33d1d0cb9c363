Whole sign-off run of commit 88ff29c
====================================

1. Run
------

Commit 88ff29c, which holds ``runs/signoff.csv`` and the latency bench's
fix, was cloned into an empty folder, and ``make signoff`` ran there on 8
cores (``THREADS=8``, ``SIGNOFF_JOBS=8``) from 18:20 to 19:11, 51 minutes.
A CI run of the same commit shared the machine for its first 14 minutes.
The memory in use on the machine peaked at about 25 GB. The verdict::

    PASS  lock, size, placement, structure, design, equiv, coverage, bench,
          grid, electrical, parasitics, slack (42 items), corners, lvs,
          crossings, power, rtl, macros, constrained, clocks, exceptions,
          sdc, routing, ir, drc, gatesim (24 items), mutants, goals
    PASS  record       21 of 21 items passed
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
----------

The layout is the same as that of record 16 (same RTL, flow scripts and
thread count), and every figure of sign-off came out the same: setup
+39.8 ps at SS and hold +8.6 ps at FF in ``func``, setup +200.8 ps at SS in
``shift``, 1.26% drop on VDD, 90.1 mW at the workload, 36,334 um2 of die,
73,242 cells after synthesis and 83,959 placed. The project checks then
ran on the same build and all passed::

    FIGURE reset_unknown_outputs 0
    FIGURE latency_cycles 16
    FIGURE slvt_share_pct 5.7
    FIGURE utilization_pct 58.7
    FIGURE scan_chains_passed 16 of 16
    FIGURE clock_skew_clk_core_slow_ps 24.1
    FIGURE clock_skew_clk_core_fast_ps 24.0
    FIGURE idle_power_pct 14.3
    FIGURE pll_drop_pct 0.335

``make signoff`` ended with exit code 0.

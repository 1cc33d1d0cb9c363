Baseline of commit 2f2259a
==========================

1. Runs
-------

The repository was cloned at commit 2f2259a into an empty folder. ``.ci/run``
ran there with an empty home folder in 17 min 38 s, and ``make gds``,
``make own-checks`` and ``make images`` followed on the same checkout at 8
threads. The README's status table takes its figures from these runs.

2. Sign-off lines
-----------------

The function checks of the CI run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 428 s
    figures: bench_throughput_mpix_s=4240 bench_cycles=26206

The mutant items read ``90 % (at least 85), 27 of 30 caught`` over all
modules and ``80 % (at least 70), 16 of 20 caught`` in control logic. The
early run on the DEF of the second global placement::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 22 s
    PASS  constrained  19 of 19 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 484 s
    PASS  sdc          21 of 21 items passed, 484 s

The equivalence proof of the placed netlist against the RTL ended with
``Verdict: EQUIVALENT (exit 0)``.

3. Layout
---------

The table gives the worst slack that the flow's timer reports at each stage,
over all clocks, in functional mode (``slow``, ``fast``) and shift mode.

==============  =========  =========  =========  =========  ==========
Stage           Setup SS   Hold SS    Setup FF   Hold FF    Cells
==============  =========  =========  =========  =========  ==========
Placement       +54.8 ps   n/a        n/a        n/a        78,421
Clock tree      +14.4 ps   +19.7 ps   +262.4 ps  +8.9 ps    81,133
Global route    +12.1 ps   +27.9 ps   +246.0 ps  +10.1 ps   82,870
Final           +19.3 ps   +26.4 ps   +262.9 ps  +8.9 ps    82,870
Final, shift    +202.2 ps  +26.4 ps   +557.3 ps  +8.9 ps    82,870
==============  =========  =========  =========  =========  ==========

Placement slack is taken with ideal clocks. Global routing left 5 gcell edges
over their adjusted capacity and none over the raw capacity, and the detailed
router reported no violation. The mean clock arrival at the rising-edge
registers after extraction is 238 ps for ``clk_core``, 245 ps for
``clk_fabric`` and 106 ps for ``clk_ref`` at the slow corner. The routed
block has 20,244 um2 of cells and macros, 58.4 % of the core, and 4.7 % of
its cells are SLVT.

4. Project checks
-----------------

``make own-checks`` printed these figures::

    FIGURE reset_unknown_outputs 0
    FIGURE latency_cycles 16
    FIGURE slvt_share_pct 4.7
    FIGURE utilization_pct 58.4
    FIGURE scan_chains_passed 16 of 16

5. Not run
----------

No whole sign-off run was made on this commit. An earlier layout sign-off of
placement, routing, clocks, slack and electrical (on the routed database of
``11_detail_route``) passed the first four and failed electrical on 95 pins
of the ``scan_en`` buffer tree over the slew limit, which ``signoff/pending``
lists. DRC, LVS, gate-level simulation, power and drop were not run.

The picture ``layout_final.png`` beside this record was drawn by
``make images`` from this run and reduced to 480 pixels with ImageMagick's
``convert``.

Release run of release 1.4 at 0e3ed3b
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 0e3ed3b, placed beside the lock, with an
empty ``HOME``, 8 threads for each layout stage and 8 jobs for sign-off. It rebuilt the three levels from RTL to GDS
and the views and ran the command with the release bars and the project checks on each. It took 105 minutes and
ended with exit code 0::

    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s        (at each level)
    PASS  frozen       7 of 7 items passed, 231 s        (gdc_1200)

The ``record`` check compared every recorded figure of each level with ``runs/signoff.csv`` of the record run of
b44f909 (run record ``42_signoff_b44f909``) and found them equal. Every project check passed on the three layouts. ECO 1's event runs passed 8 of 8 on the revision and failed 6 of 8 on
the frozen RTL as planned. The grade's ``pll_reset_tb`` passed on the grade and failed on ECO 1's copy, and its final
layout passed ``check-floorplan-final``. The final DEFs of ``gdc`` and ``gdc_1200`` have the checksums of the builds
of records 38 and 42, so the layouts are those runs' layouts. The clock check, which reports the forwarded clock since
commit 0e3ed3b, gave ``isp_clk`` at ``isp_clk_o`` 331.0 ps at SS and 195.7 ps at FF on release 1.3 and ECO 1, and
353.6 and 201.6 ps on the grade. The grade's figures are those of run record ``42_signoff_b44f909``: setup +23.7 ps at
SS, hold +7.0 ps at FF, ``VDD`` drop 1.84%, idle 3.4%, skew 37.0 ps, SLVT 10.4%, 660 hold buffers.

Not checked in this run: the ``antenna`` check has no rules on the kit, and ``rebuilt``, ``levels`` and ``faults``
had nothing to judge. ``make bench-sustained`` and ``make grade-bench-sustained`` are not part of ``make signoff``,
and their listed misses stand (run records ``39_sustained_eco1`` and ``40_sustained_gdc_1200``). At a release only
the design's own bench counts for coverage and mutants.

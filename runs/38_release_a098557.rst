Release run of commit a098557
=============================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean checkout of commit a098557, with an empty
``HOME``, in 78 minutes, and exited 0. It rebuilt both levels from RTL to GDS and their views, ran sign-off with the release bars at each and every
project check, with ECO 1's event runs. Both verdicts passed, and every recorded figure lay within its bar of
``runs/signoff.csv`` (record ``37_signoff_ffd4aaf``)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 368 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable in a checkout without the lock folder. The figures equal those of record 37: setup
+48.0 ps at SS, hold +2.4 ps at FF (+2.2 ps on ECO 1), shift setup +192.6 ps and hold +7.8 ps, 1.44% drop on ``VDD``,
87.4 mW, 75,068 synthesized cells (75,129 for ECO 1) and 83,934 placed, and 56 nets routed again by ECO 1 with no
cell added, removed, moved or resized. The release counts the design's bench alone, which catches 86.7% of the
mutants over all modules and 95% in control logic at both levels, with coverage of 100% of lines and branches.

Every project check passed on both layouts: no unknown output after reset, 16 cycles of latency, 16 of 16 chains
shifting, 39.8 ps of ``clk_core`` skew at SS, 6.3% SLVT, 3.1% idle standard-cell power and 0.334% drop on the PLL pair. ECO 1's event runs
passed 8 of 8 on the revision and failed 6 of 8 on the frozen RTL, as planned. CI (``make ci`` with an empty
``HOME``, 4 threads beside this run) passed on another clean checkout of the same commit in 11 minutes.
``make bench-sustained`` is not part of the run; record 33 gives its results on the same RTL, where the back-to-back
runs of frames of changing size stay a listed miss.

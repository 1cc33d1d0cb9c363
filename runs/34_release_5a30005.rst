Release run of commit 5a30005
=============================

Commit 5a30005 adds the hold of frames of changing size to the sustained
runs and to the interface document (record 33). It changes the testbench's
stream source and sustained test, the make target of the sustained runs and
documents, and leaves the RTL, the constraints and the flow as they were in
commit 598cede. Since sign-off simulates the changed testbench, the release
run was repeated on it.

``.ci/run`` on a clean checkout of commit 5a30005, with an empty ``HOME``,
passed in 9 minutes. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on
another clean checkout of the same commit, started beside it, rebuilt the
block from RTL to GDS and the views, ran the whole sign-off command with the
release bars and every project check, in 37 minutes. The verdict was::

    PASS  bench        16 of 16 items passed, 205 s
    PASS  coverage     4 of 4 items passed, 276 s
    PASS  gatesim      24 of 24 items passed, 1349 s
    PASS  mutants      2 of 2 items passed, 1482 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed. Every figure of record 32 came out the same:
setup +34.5 ps at SS, hold +5.8 ps at FF, shift setup +210.3 ps, drop 1.67%
on ``VDD``, power 87.6 mW with 53.8 mW in the macros, 75,068 synthesized and
82,375 placed cells, 633,320 um of wire, 60,018 stock markers of the deck,
coverage 100% of lines and branches, and mutants 86.7% over all modules and
95% in control logic by the design's bench alone, with the same five
survivors. The project checks gave 0 unknown outputs, 16 cycles of latency,
7.3% SLVT, 16 of 16 chains, 43.2 ps of ``clk_core`` skew, 3.3% idle power
and 0.334% on the PLL pair.

The layout is that of record 32, so its pictures, pin table and hold buffer
count stand. ``make bench-sustained`` is not part of the run; record 33 gives
its results on the same commit, where the back-to-back runs of frames of
changing size stay a listed miss.

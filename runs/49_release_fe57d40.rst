Release run of commit fe57d40
=============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a clean checkout of commit fe57d40, placed beside the
lock, at 8 layout threads. It rebuilt the four levels from RTL to GDS and their views, and ran the whole sign-off run
with the release bars and every project check of each level. It exited 0 after 8,295 s (138 minutes), beside a
sustained run of 3 simulations for the first 40 minutes::

    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s     (at each level)

The final DEFs equal those of the build that recorded ``runs/signoff.csv`` (sha256 9361be5c... for ``gdc``,
ddea72fb... for the grade and 15577623... for the derivative), and every recorded figure of the run equals the
file's. ECO 1's event runs passed 8 of 8 on the revision and failed 6 of 8 on the frozen RTL as planned, the PLL
reset run passed on the grade and failed on ECO 1's copy, the repair tests passed on the grade's and the
derivative's copies and failed on ECO 1's, and ``make check-floorplan-final`` passed on the grade and the
derivative.

=========================================  ============  ============  ============  ============
Figure                                     ``gdc``       ``gdc_eco1``  ``gdc_1200``  ``gdc_compact``
=========================================  ============  ============  ============  ============
Setup at SS, ``func``                      +48.0 ps      +48.0 ps      +34.6 ps      +39.6 ps
Hold at FF                                 +2.4 ps       +2.2 ps       +6.6 ps       +7.3 ps
Static drop, worst core rail               1.44%         1.44%         1.57%         1.62%
Power, workload run                        87.4 mW       87.4 mW       98.2 mW       88.1 mW
Cells after synthesis                      75,068        75,129        76,747        75,251
Mutants caught, all and control            86.7%, 95%    86.7%, 95%    86.7%, 95%    86.7%, 95%
``clk_core`` skew at SS                    39.8 ps       39.8 ps       35.7 ps       40.1 ps
Idle standard-cell power                   3.1%          3.1%          3.1%          3.6%
=========================================  ============  ============  ============  ============

Not part of the run: the sustained runs and the phase runs, which are listed misses (``signoff/pending``), and CI.

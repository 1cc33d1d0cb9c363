Release run of commit 578534b
=============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a clean checkout of commit 578534b, placed beside
the lock, at 8 layout threads, with an empty ``HOME``. It rebuilt release 1.3's database and the four levels from RTL
to GDS and their views, and ran the whole sign-off run with the release bars and every project check of each level.
It exited 0 after 7,661 s (128 minutes), beside CI's run of commit 8cbe838 for its first 23 minutes::

    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s     (at each level)

The final DEFs equal those of the build that recorded ``runs/signoff.csv`` (record 50): sha256 43417abd... for
``gdc``, 64c5d0e5... for ECO 1, ddea72fb... for the grade and 15577623... for the derivative, and 9361be5c... for
release 1.3's database. Every recorded figure of the run equals the file's. ECO 1's event runs passed 8 of 8 on the
revision and failed 6 of 8 on the frozen RTL as planned, the PLL reset run passed on the grade and failed on ECO 1's
copy, the repair tests passed on the copy of each level and failed without the repairs, ``make
check-floorplan-final`` passed on ``gdc``, the grade and the derivative, and the hold-buffer report counted 768 on
``gdc``.

=========================================  ============  ============  ============  ============
Figure                                     ``gdc``       ``gdc_eco1``  ``gdc_1200``  ``gdc_compact``
=========================================  ============  ============  ============  ============
Setup at SS, ``func``                      +50.6 ps      +50.6 ps      +34.6 ps      +39.6 ps
Hold at FF                                 +6.8 ps       +6.8 ps       +6.6 ps       +7.3 ps
Static drop, worst core rail               1.41%         1.41%         1.57%         1.62%
Power, workload run                        87.7 mW       87.7 mW       98.2 mW       88.1 mW
Cells after synthesis                      75,361        75,251        76,747        75,251
=========================================  ============  ============  ============  ============

Not part of the run: the sustained, phase and corner runs, which are listed misses (``signoff/pending``), and CI.

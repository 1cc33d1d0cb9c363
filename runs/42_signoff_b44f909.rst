Record run of the three levels at b44f909
=========================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit b44f909, placed beside the lock, with an
empty ``HOME``, 8 threads for each layout stage and 8 jobs for sign-off. It rebuilt ``gdc``, ``gdc_eco1`` and
``gdc_1200`` from RTL to GDS and the views, ran the command and the project checks on each, and wrote the figures of
all three levels into ``runs/signoff.csv``. It took 121 minutes, with CI on a second clean checkout beside it for 18
of them, and ended with exit code 0::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock passed at each level (3 of 3 items, with ``signoff/gdc_1200.limits.toml`` among them). The final DEF of
``gdc`` has the checksum of release 1.3's, and so do its figures. ECO 1's event runs passed 8 of 8 on the revision
and failed 6 of 8 on the frozen RTL, as planned. The grade's ``pll_reset_tb`` passed on the grade and failed on ECO
1's copy, and its final layout passed ``check-floorplan-final``.

2. The grade
------------

The grade's figures are listed below beside those of release 1.3.

==========================================  ==================  ==================
Figure                                      ``gdc``             ``gdc_1200``
==========================================  ==================  ==================
Core period                                 943 ps              833 ps
Setup at SS, ``func``                       +48.0 ps            +23.7 ps
Hold at FF, ``func``                        +2.4 ps             +7.0 ps
Setup and hold, ``shift``                   +192.6, +7.8 ps     +128.9, +7.0 ps
Frozen pins, pin order, outline, M8 to V8   n/a                 7 of 7 passed
Workload throughput                         4,240 Mpixel/s      4,800 Mpixel/s
``VDD`` and ``VSS`` drop                    1.44%, 1.23%        1.84%, 1.25%
PLL pair drop                               0.334%              0.334%
Idle standard-cell power                    3.1% (1.13 mW)      3.4% (1.43 of 41.8 mW)
Sign-off power, workload                    87.4 mW             98.3 mW
``clk_core`` skew at SS and FF              39.8, 35.8 ps       37.0, 22.0 ps
SLVT share                                  6.3%                10.4%
Cells after synthesis                       75,068              76,652
Placed cells                                83,934              85,288
Hold buffers                                782                 660
Utilization of the routed core              59.7%               60.1%
Latency                                     16 cycles           16 cycles
Scan chains shifting                        16 of 16            16 of 16
Mutants, all and control                    90%, 95%            90%, 95%
Coverage, lines and branches                100%, 100%          100%, 100%
==========================================  ==================  ==================

The grade's 660 hold buffers, against 782 in release 1.3, are listed by the class of their endpoint and the stage
that added them below (``make hold-buffers`` of the run). The scan inputs take most of them in both.

======================  ==============  ==============  =====
Endpoint class          Clock tree      Global route    All
======================  ==============  ==============  =====
Scan inputs (SI)        334             74              408
PLL settings pins       0               1               1
AXI and AHB ports       79              0               79
Other flip-flops        135             37              172
All                     548             112             660
======================  ==============  ==============  =====

The grade's repair closed every stage to 20 ps of setup slack, and its SLVT share rose at global routing from 6.6%
to 10.4%, within the 28% of the specification (run record ``41_grade_closure``).

3. Not checked
--------------

The ``antenna`` check has no rules on the kit, and ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The
``record`` check wrote the figures and compared none; the release run compares them. ``make bench-sustained`` and
``make grade-bench-sustained`` are not part of ``make signoff`` (run records ``39_sustained_eco1`` and
``40_sustained_gdc_1200``). The arrival at ``isp_clk_o`` was not yet a figure of the clock check at b44f909; it was
measured by the check of commit 0e3ed3b on the same layout.

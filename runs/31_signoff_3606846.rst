Sign-off of commit 3606846
==========================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3606846
rebuilt the block from the RTL frozen at commit 45dfc2d (hand-off order of
record 30) to GDS and the views, ran the whole sign-off command and then every
project check. The command wrote ``runs/signoff.csv``. The verdict was::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed. ``make bench-sustained``, which is not part of
``make signoff``, fails on frames of changing size and stays a listed miss
(``signoff/pending``, record 30). The run's logs and reports were kept only in
its build folder, which was not kept, so this record gives the figures that
the run printed and the command recorded; the report lines of the same
layout are in record 32, from the release run.

2. Figures
----------

The main figures are listed below, with those of record 29 (release 1.1)
for comparison.

=====================================  ================================  ================================
Figure                                 Record 29 (6871040)               This run (3606846)
=====================================  ================================  ================================
Setup, ``func``, SS                    +26.5 ps                          +34.5 ps
Hold, ``func`` and ``shift``, FF       +3.2 ps                           +5.8 ps
Setup, ``shift``, SS                   +129.8 ps                         +210.3 ps
Static drop, worst core rail           1.41% (VDD)                       1.67%
Static drop, PLL pair                  0.334%                            0.334%
Power, ``workload`` run, TT            87.2 mW, macros 53.8 mW           87.6 mW, macros 53.8 mW
Cells, synthesized and placed          74,389 and 81,582                 75,068 and 82,375
Registers, synthesized                 not recorded                      17,795
Cell area, wire length                 13,000.2 um2, 639,051 um          13,096.8 um2, 633,320 um
Timed and excepted endpoints           76,492 and 9,179                  76,764 and 9,339
Coverage, lines and branches           100%, 100%                        100%, 100%
Mutants, all and control               90%, 90%                          90%, 95% (86.7%, 90% by the
                                                                         design's bench alone)
=====================================  ================================  ================================

The project checks gave the following figures.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
``check-reset``                        0 unknown control outputs
``check-latency``                      16 core cycles
``check-shares``                       SLVT 7.3%, utilization 58.6% (59.2% with taps)
``check-scan``                         16 of 16 chains
``check-clocks``                       ``clk_core`` skew 43.2 ps SS (4.6%)
``check-power``                        idle 1.205 mW, full load 36.578 mW, 3.3%
``check-pll-drop``                     0.334%
=====================================  ===============================================

The hand-off order of record 30 adds 679 cells to synthesis. The changed
netlist was placed, repaired and routed anew on the same floorplan, so the
slacks and the SLVT share (4.0% before) moved. The causes of those moves
were not traced; every figure stays within its limit.

3. Not checked
--------------

Power and drop rest on the SRAM's typical-only view and a PLL Liberty
without power, and are estimates. The kit's deck ran on 75 of the die's 374
windows. The hold buffers of this build were not counted. The floorplan
check of CI is not part of ``make signoff`` and was not run on this build; CI
later failed in it on the same netlist, since the check derived the planned
utilization from the current netlist (52.5%) while the outline is frozen.
Commit 598cede holds the check to the frozen outline (specification, section
8.1).

ECO stage: trial on a tightened clock
=====================================

1. Run
------

The ECO stage (``flow/eco.tcl``) found nothing to repair on the routed
layout of commit 130f28b (``eco: 0 slew, load or slack misses before
repair``), so its repair branch had not run there. It was run once by hand
on the same routed database (``10_detail_route.odb``) with a scratch copy of
the functional constraints whose ``clk_core`` period was cut from 943 ps to
895 ps, with 4 threads. The copy was not committed.

2. Result
---------

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
Setup, ``func``, slow corner           -14.1 ps         +0.6 ps
Total negative slack                   -136.8 ps        0
Hold, ``func``, slow corner            +26.7 ps         +32.2 ps
Hold, ``func``, fast corner            +8.9 ps          +12.5 ps
Slew and load misses (both modes)      0                0
Cells                                  83,984           85,448
=====================================  ===============  ===============

Repair changed 2,042 cells, the unchanged cells were locked through
legalization, and the wires of the 3,967 nets on the changed cells were
removed and routed again. Detailed routing of those nets took 7 s and ended
with no violation. Slacks are the flow's own after extraction; no sign-off
run was made on this trial layout.

Runs
====

Each run below was made with the Makefile at the top of the repository, at
the slow corner (SS, 0.63 V, 100 C) with the derates and uncertainties of the
constraints. Slack before the clock tree is taken with ideal clocks. Area is
the cell area with the macros. A record of each run that decided something
lies beside this file; the first column names it.

============================  ================  ========  ======  ========  ========  ======  ==========
Record                        Stage reached     WNS       TNS     Hold      Overflow  DRC     Area
============================  ================  ========  ======  ========  ========  ======  ==========
01_synthesis_first            synthesis         -150 ps   n/a     n/a       n/a       n/a     17,159 um2
02_synthesis_reset_paths      synthesis         +2 ps     n/a     n/a       n/a       n/a     17,185 um2
03_power_grid                 power grid        n/a       n/a     n/a       n/a       n/a     n/a
04_early_signoff              global placement  n/a       n/a     n/a       0.10      n/a     n/a
05_placement                  placement         +44 ps    0       n/a       0.10      n/a     19,771 um2
06_equivalence                global placement  n/a       n/a     n/a       0.10      n/a     n/a
07_ci_flow                    global placement  +15 ps    0       n/a       0.10      n/a     19,691 um2
08_clock_tree                 clock tree        +16.3 ps  0       +9.2 ps   n/a       n/a     20,188 um2
09_global_route               global route      +15.0 ps  0       +9.9 ps   0         n/a     20,313 um2
10_pin_access                 detailed route    n/a       n/a     n/a       0         1,731   20,313 um2
11_detail_route               GDS               +21.3 ps  0       +9.9 ps   0         0       20,313 um2
12_baseline_2f2259a           GDS               +19.3 ps  0       +8.9 ps   0         0       20,244 um2
============================  ================  ========  ======  ========  ========  ======  ==========

Synthesis slacks are the synthesis tool's estimate of the layout. Up to
placement, overflow is the density overflow at the end of global placement;
from global routing on, it is the number of gcell edges over their raw
capacity. From the clock tree on, WNS is the setup slack at the slow corner
and hold the hold slack at the fast corner (FF, the fast Liberty of the kit),
with wires estimated from the placement or the global routes, and extracted
in the last row. DRC is the router's own count of violations; the kit's deck
has not been run.

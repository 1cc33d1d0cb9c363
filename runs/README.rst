Runs
====

Each run below was made with the Makefile at the top of the repository, at
the slow corner (SS, 0.63 V, 100 C) with the derates and uncertainties of the
constraints. Slack before the clock tree is taken with ideal clocks. Area is
the cell area with the macros. A record of each run that decided something
lies beside this file; the first column names it.

============================  ================  ========  ======  ====  ========  ====  ==========
Record                        Stage reached     WNS       TNS     Hold  Overflow  DRC   Area
============================  ================  ========  ======  ====  ========  ====  ==========
01_synthesis_first            synthesis         -150 ps   n/a     n/a   n/a       n/a   17,159 um2
02_synthesis_reset_paths      synthesis         +2 ps     n/a     n/a   n/a       n/a   17,185 um2
03_power_grid                 power grid        n/a       n/a     n/a   n/a       n/a   n/a
04_early_signoff              global placement  n/a       n/a     n/a   0.10      n/a   n/a
05_placement                  placement         +44 ps    0       n/a   0.10      n/a   19,771 um2
06_equivalence                global placement  n/a       n/a     n/a   0.10      n/a   n/a
07_ci_flow                    global placement  +15 ps    0       n/a   0.10      n/a   19,691 um2
============================  ================  ========  ======  ====  ========  ====  ==========

Synthesis slacks are the synthesis tool's estimate of the layout. Overflow
is the density overflow at the end of global placement. No run has reached
the clock tree or routing yet, so hold and DRC counts are not taken.

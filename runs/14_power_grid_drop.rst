Power grid: static drop of the core rails
=========================================

1. Failure
----------

The first drop analyses of sign-off (``ir``, at the workload's power with
1.5 mW for each SRAM) failed both core rails against the specification's
2.5%:

=============================  ==========  ==========  ==============================================
Layout                         VDD         VSS         Worst point
=============================  ==========  ==========  ==============================================
Routed build of 2f2259a        3.77 %      2.74 %      VDD at (31.1, 33.8), VSS at a bank macro
Commit 917636e (whole run)     4.18 %      2.84 %      line-buffer column, (30.4, 98.6) and (30.7, 95.6)
=============================  ==========  ==========  ==============================================

The PLL pair read 0.20% on ``VDDPLL`` and 0.14% on ``VSSPLL``. VDD carried
87.5 mW. The drop map in bins of 12 um (VDD, earlier build) showed 6 to 7 mV
next to the bumps, 13 to 26 mV in the west strip and over the line-buffer
column, and 15 to 24 mV over the bank array, with the highest bins on the
SRAMs themselves.

2. Diagnosis
------------

Two causes were read from the map and the grid:

- Each SRAM (8.36 um wide) draws 1.5 mW through its M4 stripes from the M5
  straps that cross it. At one 0.12 um strap of each net every 10.8 um, one
  strap carried a macro's whole current.
- The M8 and M9 straps (1.6 um every 16 um, 4 ohm/square as a sheet for
  each net) spread the current too poorly for the cells far from a bump. The
  corner by the PLL has no core bump, and the east strip lies 45 um from the
  last VDD bump column.

3. Trials
---------

The trials rebuilt the layout to the clock tree with the grid changed and
solved the VDD drop with the resistances, power list and feed-point method
of sign-off's ``ir`` check, taken from its script, in a scratch session. They
are comparisons, not sign-off figures.

==================================================  ==========  ==========  ==============
Grid                                                VDD         VSS         Feed points
==================================================  ==========  ==========  ==============
As built (M5 0.12 / 10.8 um, M8 M9 1.6 / 16 um)     4.95 %      n/a         96
M5 0.216 um every 5.4 um                            3.61 %      n/a         96
and M7, M8, M9 every 8 um, M8 and M9 2 um wide      1.66 %      1.27 %      198
==================================================  ==========  ==========  ==============

The last grid was kept. M8 and M9 carry no signals, and 2 um is the kit's
largest width on them. The M5 and M7 straps take 8% and 14% of those layers'
tracks. Detailed routing of that layout ended with no violation (8
iterations, as before), and the slow-corner setup slack after extraction
rose from +23.8 ps to +28.1 ps.

4. Result
---------

Sign-off's ``ir`` check on the rebuilt layout of commit 3002bab (``--only
electrical,crossings,structure,ir``) passed every net::

    drop/VDD     1.2571 % (at most 2.5), 8.8 mV at u_line_buffer.u_ram[0].u_macro (37.489, 29.664)
    drop/VSS     1.182 % (at most 2.5), 8.27 mV at _085906_ (168.399, 10.26)
    drop/VDDPLL  0.19757 % (at most 2.5), 1.38 mV at u_pll (15.936, 17.24)
    drop/VSSPLL  0.13743 % (at most 2.5), 0.962 mV at u_pll (18.496, 17.24)

=========  ==========  ==========
Net        Before      After
=========  ==========  ==========
VDD        4.18 %      1.26 %
VSS        2.84 %      1.18 %
=========  ==========  ==========

The worst VDD point is still a line-buffer macro by the PLL, now 1.24 points
under the limit. The PLL pair is held to 2% by the project's
``check-pll-drop``, which adds the two rails' drops.

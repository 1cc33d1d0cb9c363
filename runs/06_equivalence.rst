Equivalence of the placed netlist with the RTL
==============================================

1. Cause
--------

The first proof of the netlist after the second global placement was
stopped after 20 minutes without an answer.

The reference written from the RTL lists five unknown values: reads of
``tile_ctrl`` and ``tile_drain`` arrays whose index can pass the last entry
(``column_done0[39:0]`` and others). While the proof holds such a value free,
the netlist must match every value of it, where synthesis fixed one.

2. Fix
------

The proof now lets each unknown value of the RTL take whatever value serves,
names both resets with eight cycles of reset, and reads the synthesis stages
as hints. The RTL and the netlist were also taken from one copy of the
sources, since the RTL changed while the first proof ran, so the two changes
were not tried apart.

The table compares the runs.

=======================  ======================  =====================
Figure                   Unknowns held free      Unknowns as served
=======================  ======================  =====================
Verdict                  none                    equivalent (exit 0)
Wall time                stopped after 20 min    37 s with the reference
Registers                free, by name and role  free, by name and role
=======================  ======================  =====================

The pass holds with ``scan_en`` at 0 and the scan outputs removed from both
designs; the scan paths themselves are for the scan shift simulation. The
reads past the ends of arrays remain in the RTL and are better closed there,
with arrays of 2^n entries or a guard on the index.

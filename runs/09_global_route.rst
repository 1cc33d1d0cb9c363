Global routing and repair on routed wires
=========================================

1. Setup
--------

Global routing uses M2 to M7 for signals and clocks; M8 and M9 carry only
the top straps. A quarter of the capacity of every layer is kept back for
the detailed router. The stage times both corners on wires estimated from
the routes, repairs setup and hold within an incremental route, and writes
the congestion report and a map of the fullest layer in each gcell
(``reports/congestion_map.txt``, drawn by ``scripts/congestion_image.py``
into ``reports/9_congestion.png``).

2. Congestion
-------------

The first routes overflowed 8,948 gcell edges by 16,662 tracks. The
congestion rounds cleared them to 9 edges over the adjusted capacity, each
with free tracks left, and none over the raw capacity. The clock root net
gave up its non-default rule to get there. The tightest gcell, at (176.7,
83.2) um beside bank column 4, is 98 % full of what the detailed router can
fill, and no part of the die is over 100 %.

The map shows four crowded places. The north end of the lane region
(x 75 to 95 um, y 140 to 150 um) carries the lanes' wiring to the upper bank
rows. A strip just east of the line-buffer column carries its read data to
the lanes. A strip under the bank array, between its south edge and the core edge,
carries wires from column to column. The 2.7 um gaps between bank rows of
columns 3 and 4 read as full, since the macros' halos leave them no free
track. Usage by layer is 17 % on M2, 25 % on M3, 29 % on M4, 15 % on M5,
37 % on M6 and 16 % on M7.

3. Results
----------

The table gives the slack before and after the repair on routed wires.

=========================  ============  ============
Check                      Before        After
=========================  ============  ============
Setup, func, slow          -1.2 ps       +15.0 ps
Hold, func, slow           +16.3 ps      +21.7 ps
Setup, func, fast          +247.8 ps     +261.4 ps
Hold, func, fast           -3.2 ps       +9.9 ps
Setup, shift, slow         +211.5 ps     +216.3 ps
Hold, shift, fast          -3.2 ps       +9.9 ps
Hold TNS, fast             -8.1 ps       0
=========================  ============  ============

The hold repair brought 391 endpoints to the 10 ps margin with 1,741
buffers and 830 resized cells, which is more than the misses needed; a
smaller margin would save most of them. The stage ends with 82,003 cells,
20,313 um2 (59 % of the core), 751,443 um of routes and 674,130 vias. The
SLVT share is 4.7 %.

4. Not checked
--------------

The picture counts tracks under blockages as used, so the PLL keep-out and
the gaps between bank rows read as full whatever their wiring.

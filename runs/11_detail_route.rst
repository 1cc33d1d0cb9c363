Detailed routing, fill and the GDS
==================================

1. Run
------

``make gds`` took the block from the floorplan to the merged GDS on 8
threads, from the netlist of the CI flow (71,833 cells after synthesis),
with the functional and shift modes timed at both corners from the clock
tree on. A sign-off run shared the same 8 cores for the first two thirds of
it. The table gives the stages with their wall time.

==========================================  ===========  ====================================
Stage                                       Wall time    Result
==========================================  ===========  ====================================
Floorplan, grid, swap, placement            2 min 22 s   WNS +20.7 ps, ideal clocks
Clock tree and repair                       2 min 10 s   see ``08_clock_tree``
Global routing and repair                   1 min 45 s   no overflow, see ``09_global_route``
Detailed routing                            2 min 43 s   0 violations, 0 antenna violations
Fill, extraction and timing                 1 min 04 s   381,407 filler cells
GDS merge                                   24 s         258 kit cells, 2 abstract masters
Whole run                                   10 min 28 s
==========================================  ===========  ====================================

2. Timing after extraction
--------------------------

The final stage writes the database, DEF, netlist and SPEF, extracts the
routed wires with the platform's rules and times both modes at both corners
on them. The table gives the worst slack of each check; no scene has a
negative total.

=========================  ============  ============
Check                      Slow          Fast
=========================  ============  ============
Setup, func                +21.3 ps      +265.8 ps
Hold, func                 +16.5 ps      +9.9 ps
Setup, shift               +217.0 ps     +572.6 ps
Hold, shift                +16.5 ps      +9.9 ps
=========================  ============  ============

No pin breaks a slew, capacitance or fanout limit. Setup came out 6 ps
better than on the global routes.

The table gives the arrival of each clock at its rising-edge registers,
midway between early and late, with the macros and clock gates left out.

=================  ======  =====================  ===========  ==========
Clock              Corner  Range                  Spread       Mean
=================  ======  =====================  ===========  ==========
clk_core           slow    235.8 to 270.7 ps      34.9 ps      245.9 ps
clk_core           fast    137.4 to 164.5 ps      27.1 ps      147.9 ps
clk_fabric         slow    213.0 to 238.3 ps      25.3 ps      222.6 ps
clk_fabric         fast    122.1 to 143.0 ps      20.9 ps      132.3 ps
clk_ref            slow    110.2 to 111.7 ps      1.5 ps       111.3 ps
clk_ref            fast    63.7 to 65.4 ps        1.7 ps       65.1 ps
=================  ======  =====================  ===========  ==========

The forwarded clock arrives at ``isp_clk_o`` at 247 to 283 ps at the slow
corner and 150 to 172 ps at the fast one. The ISP capture register
``u_isp_rx.capture_data_q[0]`` is clocked at 228 to 263 ps and 138 to
159 ps, so the pin runs about 20 ps behind the port registers.

3. Layout
---------

The routed block has 82,003 cells, 20,313 um2 of cells and macros (59 % of
the core), 580,533 um of signal wire on M2 to M7 and 798,242 vias. The
router's check found no violation, and the antenna check found none (the
kit's technology file states no antenna rules). SLVT cells are 4.7 % of the
total. Fill uses filler cells of all three threshold flavours, since a gap
takes the implant of its neighbours.

The region density limits are removed before fill. A DEF reader takes them
as hard blockages, and the sign-off placement check of the first routed
layout failed every cell under them as not placed in a row.

The GDS is the final DEF read with the platform's layer map, with every
standard cell taken from the kit's layouts. The SRAM and the PLL have no
layout and stay empty abstract cells, which the merge allows for these two
masters only.

4. Sign-off on the first routed layout
--------------------------------------

The sign-off checks of timing and layout ran on the first routed layout,
before the shift mode was added to the repair and the density limits were
removed. Routing (6 of 6 items), clocks (19 of 19), electrical (13 of 13)
and macros (11 of 11) passed; every functional scene met. Slack failed in
shift mode only, by 37 ps of setup at 5 reset paths and 30 ps of hold at
6 scan inputs, and placement failed on the density limits. Both causes are
mended in this run.

5. Sign-off on this layout
--------------------------

The same checks ran again on this layout. Placement (4 of 4 items),
routing (6 of 6, no marker, open or short), clocks (19 of 19) and slack
(42 of 42, both modes at every corner) passed. Sign-off's worst setup slack
is +28.8 ps and its worst hold slack +9.2 ps. Electrical failed:

::

    slew/func/SS: 95 pins over; worst scan_enable_tree_1_34/A 0.4889 ns (at most 0.32)

The repair in the clock tree stage, with both modes loaded, sized the
scan-enable buffer ``scan_enable_tree_2_2`` down from x4 to x2, and the
repair at global routing rebuffered the ``scan_en`` port net. The run with
the functional mode alone had left that tree as scan stitching built it. The
scan enable is held constant in both modes, so the flow's own timer does not
check slew on it, while sign-off does. A dont_touch on the tree's cells and
nets before repair did not keep the x4 buffer and was taken out again; the
cause is open.

6. Not run
----------

The kit's DRC deck and LVS were not run on the GDS. The netlist of this run
was not proved equal to the RTL, since the RTL in the working copy changed
after the netlist was synthesized and the proof ran out of its 20 minutes.
IR drop and power were not measured on this layout.

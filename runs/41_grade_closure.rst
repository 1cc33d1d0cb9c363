Closure of the 1.2 GHz grade
============================

1. First layout at 833 ps
-------------------------

The plan expected the routed layout of release 1.3 to miss 833 ps by about 62 ps, from its +48.0 ps on a 943 ps
cycle. The first layout of the grade ran the flow of release 1.3 unchanged on ECO 1's sources, with the grade's
constraints and the tree's skew target at 36 ps. Synthesis at 833 ps estimated a miss of 47 ps, on the reset gate of
``s_axis_tready`` and the lanes' vertical sums, and the placement repair met the period with ideal clocks::

    worst slack max 19.68
    cts: slow       setup worst      8.7 ps  tns        0.0 ps
    final: slow       setup worst      1.0 ps  tns        0.0 ps
    final: fast       hold  worst      8.5 ps  tns        0.0 ps

Sign-off's ``slack`` check passed at +11.4 ps of setup at SS and +7.9 ps of hold at FF. The worst paths ran from the
lanes' ``lane_u`` to the crossbar's side valid bits, and from the drain's release register to the ``tile_ctrl``
slot states. The 62 ps of the plan did not appear because the synthesis of release 1.3 worked to 943 ps and left the
paths that long; synthesized and repaired for 833 ps, the same RTL closes there.

2. Runs to the final layout
---------------------------

The runs that followed added the grade's patch and the grade's settings one at a time. Every figure below is the
flow's own timer after extraction, but where marked as sign-off's.

=======================================  ===========  ===========  ===========  ===========
Figure                                   First        Run 2        Run 3        Final
=======================================  ===========  ===========  ===========  ===========
Sources                                  ECO 1        grade        grade        grade
Spare gates and flops                    x1           x2           x2           x2, held
Setup margin of repair                   0            0            20 ps        20 ps
Pins                                     placed       placed       placed       release 1.3
Setup at SS, placement (ideal clocks)    +19.7 ps     +19.3 ps     +35.6 ps     +41.3 ps
Setup at SS, clock tree                  +8.7 ps      +5.8 ps      +9.7 ps      +27.3 ps
Setup at SS, global route                +7.2 ps      +10.9 ps     +34.4 ps     +29.3 ps
Setup at SS, final                       +1.0 ps      +16.9 ps     +33.7 ps     +20.0 ps
Setup at SS, sign-off                    +11.4 ps     +21.5 ps     not run      see record 42
Hold at FF, final                        +8.5 ps      +8.6 ps      +8.8 ps      +8.2 ps
SLVT share, final                        6.3%         10.2%        11.0%        10.4%
Gcell edges over capacity, global route  7            23           9            45
Placed cells                             85,615       85,807       86,050       85,313
=======================================  ===========  ===========  ===========  ===========

Run 2 signed off at +21.5 ps of setup and +6.6 ps of hold. Its SLVT share rose at global routing, where the setup
repair swapped thresholds on the crossbar and lane paths, as in release 1.2 (run record ``35_spare_cells``). Run 3
closed every repair to 20 ps of setup slack, which the grade's settings keep: the flow's timer and sign-off's had
parted by up to 10 ps on this block, and a grade that signs off with 10 ps would lose it to any later change.

3. Faults found on the way
--------------------------

Three faults of the first runs were fixed in the flow.

- Spare flops sized down. The floorplan check on run 3's final database found every ``SDFHx2`` and ``SDFLx2`` spare
  flop an x1: the spare stage leaves flops free, since a flop that may not be touched stops the tree builder, and
  the repair after the tree sized them down. Holding them after the tree moved the resize to the placement repair.
  The grade's spare flops are now held from the spares stage on and freed while the tree is built. On gdc the
  setting is off, because held flops also change the legalization after the tree: with them held, gdc's clock tree
  database differed from release 1.3's in 5,569 placements.
- Pins moved. Sign-off's ``frozen`` check on the fourth layout failed on 370 pin shapes and 357 places in the order:
  the I/O placer had placed the pins by the grade's own netlist. The grade now copies every signal pin of release
  1.3's final DEF at the floorplan and again after stitching, and its layout then passed the frozen pins and order.
  The fourth layout had also signed off with +0.2 ps of hold at FF, on AHB inputs whose pins had moved.
- Spare stage. The stage learned whether a master is sequential from the design's own instances, and stopped on the
  grade's ``AO22x2``, which the netlist does not use.

After each change to the shared scripts, gdc was built again from its netlist, and its final DEF and netlist came
out bit for bit as release 1.3's.

4. Final layout
---------------

The project's checks on the final layout, before the whole sign-off run, gave the figures below.

=========================================  ===========================  ==================
Figure                                     Value                        Limit
=========================================  ===========================  ==================
``clk_core`` skew at SS, FF                37.0 ps, 22.0 ps             41.7 ps
SLVT share                                 10.4%                        28%
Scan chains shifting                       16 of 16
Spare groups                               112, 1,680 cells
Worst register distance to a spare         29.32 um                     30 um
Worst control-unit distance                19.98 um (``isp_rx``)        20 um
Latency                                    16 cycles                    18
Unknown control outputs after reset        0                            0
=========================================  ===========================  ==================

Not checked in this record: idle power, the PLL pair's drop and the hold buffers by class, which need the whole
sign-off run (run record ``42_signoff_b44f909``).

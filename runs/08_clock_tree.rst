Clock tree and repair at both corners
=====================================

1. Setup
--------

The clock tree stage places the root clock gates of ``u_clk_rst`` in one row
along the north edge of the PLL keep-out, ending at its north-east corner,
and builds the trees of ``clk_core`` (from ``u_pll/clk_out``), ``clk_fabric``
(from its port on the east edge) and ``clk_ref`` with LVT buffers of x4 to
x12, clock wires estimated as M5 and a skew limit of 40 ps. The constraints
are then read again with the tree built, so that port budgets count from the
mean arrival, and setup and hold are repaired in four scenes at once: the
functional and the shift mode, each at the slow corner (SS Liberty of the
kit and ``pll_core_ss``) and the fast corner (FF Liberty and
``pll_core_ff``), hold to a margin of 10 ps. The SRAM has only its typical
view at both corners, so every figure that rests on it is an estimate.

2. SRAM clock pins
------------------

Each SRAM clock pin is driven by its wrapper's own clock gate, which is a
leaf of the register tree. Two ways were tried on one placed database.

With the SRAM clock pins taken off their nets while the tree was built and
put back afterwards, the builder sized the wrapper gates for no load. The
read gate of a line-buffer macro, an ``ICGx1``, then drove the macro pin
alone in 201 ps at the slow corner, and ``rclk`` arrived at 475 ps against a
register mean of 265 ps.

With the pins left on their gates, the builder added one x12 buffer behind
each wrapper gate, and the same ``rclk`` arrived at 299 ps, 34 ps after the
register mean. No separate macro tree is formed, since every macro pin sits
behind a gate of the register tree. The stage keeps the pins connected.

The table compares the two trials, made on the placement of the earlier
floorplan.

===============================  ====================  ====================
Figure                           Pins off during tree  Pins on their gates
===============================  ====================  ====================
clk_core latency, slow           263 to 287 ps         285 to 310 ps
Line-buffer rclk arrival, slow   475 ps                299 ps
Hold buffers                     1,544                 1,825
WNS setup, slow                  +33.8 ps              +28.3 ps
WNS hold, fast                   +9.6 ps               +9.6 ps
===============================  ====================  ====================

3. Results
----------

The figures below are those of the final floorplan (see ``10_pin_access``),
after repair and detailed placement, with wires estimated from the
placement.

================================  ================  ================  ==============
Figure                            clk_core          clk_fabric        clk_ref
================================  ================  ================  ==============
Sinks                             12,701            4,760             20
Clock buffers                     859               287               7
Tree latency, slow                283 to 309 ps     233 to 255 ps     127 to 128 ps
Tree skew, slow                   25.1 ps           22.5 ps           1.7 ps
Spread by the timer, all edges    66.6 ps           57.4 ps           n/a
Mean register arrival, slow       266.0 ps          237.0 ps          126.0 ps
Mean register arrival, fast       160.9 ps          140.9 ps          72.4 ps
================================  ================  ================  ==============

The table gives the slack before and after repair.

=========================  ============  ============
Check                      Before        After
=========================  ============  ============
Setup, func, slow          -5.6 ps       +16.3 ps
Hold, func, slow           -2.5 ps       +16.5 ps
Setup, func, fast          +238.7 ps     +252.3 ps
Hold, func, fast           -17.0 ps      +9.2 ps
Setup, shift, slow         -209.7 ps     +214.4 ps
Hold, shift, slow          -57.6 ps      +16.5 ps
Hold, shift, fast          -35.2 ps      +9.2 ps
Hold TNS, all scenes       -1,516 ps     0
=========================  ============  ============

The shift mode was added after a sign-off run on the first routed layout,
which met every functional check but missed hold in shift mode by up to
30 ps at 6 scan inputs (``scan_in[5]`` into a lane register's scan input,
which the functional constraints leave false) and setup by 37 ps at 5 reset
paths from ``fabric_rst_n`` that the test-mode select opens. Timing both
modes in one session cost 30 more hold buffers at this stage.

Repair inserted 1,928 hold buffers, most on scan inputs and on the AHB and
AXI inputs, whose minimum input delay is 0. The stage ends with 80,273
cells and 20,188 um2 of cells and macros (59 % of the core).

The root gates reach the tree 219 ps before the last register of
``clk_core``, which the tree builder reports as skew, and report_clock_skew
counts that gating check as the worst skew (229 ps for setup), not the
registers. ``isp_clk_o`` is driven from a leaf of the always-on branch.

4. Not checked
--------------

The fast corner warns that the kit's FF view of the RVT XOR and XNOR cells
has an arc that the slow view lacks, and that arc is not timed.
Clock-pin slew at the typical corner, which sign-off limits to 60 ps, is not
measured by the flow.

East strip fence for the drain and the register slave
=====================================================

1. Cause
--------

A picture of the routed layout of record 18, coloured by the units in the
register names, showed a placement that did not follow the specification,
section 8.2. The AHB registers sat in the middle of the core (x 95 to
120 um), the tile drain was split between the north-west corner and the east
edge, and lane registers filled part of the east strip that the floorplan
had sized for the drain, the AHB registers and the fabric clock root. The
floorplan set only a density limit for each region. A limit steers the
placer's spreading but ties no cell to a place, so the timing-driven placer
put each register where its wires were shortest.

The registers of each unit in and outside the east strip (x 192.1 to
214.5 um) after placement are given below, for the committed flow on the
same netlist.

==================  ======  =======
Unit                Strip   Outside
==================  ======  =======
``u_tile_drain``    856     1,869
``u_ahb_regs``      34      762
``g_lane``          950     4,605
``u_tile_ctrl``     352     2,029
``u_bank_xbar``     128     396
``g_bank``          295     3,249
``u_settings_rx``   100     600
==================  ======  =======

No other unit had a register in the strip.

2. Fix
------

The floorplan now makes the east part of the strip a fence (a region of
type FENCE in the DEF, named ``east_strip``) with a group of its own. The
group holds the registers of ``u_tile_drain``, ``u_ahb_regs`` and the fabric
reset synchronizers (``u_clk_rst.u_fabric_*``), and the logic whose fan-in
and fan-out reach no other register, no macro and no port off the east edge.
Logic is found by searching the flat netlist from the core registers, the
macros and the other ports, forward and backward, and taking what the
searches did not reach. Clock pins are not followed, and ``scan_en`` and
``scan_mode`` tie no logic to either side because they are constant in both
modes.

The placer closes a region to every cell outside its group, whatever the
region's type. The logic that serves both the east units and the rest of the
core (cells on a net of the fence that also reach a core register, a macro
or another port) therefore cannot enter the fence, and neither can the clock
tree's buffers. A band between the bank array and the fence is left open
for them. Both are sized from the cell areas of the synthesized netlist, at
the channels' planned density of 60%, as the table gives.

===============================  ============  ============
Part of the strip                Cells         Width
===============================  ============  ============
Fence (registers with scan)      2,142.8 um2   21.87 um
Band (border logic)              219.6 um2     4.32 um
===============================  ============  ============

The border logic alone needs 2.26 um, so the band takes the channels'
minimum width. The strip now also counts the SRAM halo, which the old sizing
left out, and runs 26.19 um from the halo to the core edge, against
22.46 um before. The bank array moved west by 3.73 um, and the lanes and
west strip are planned at 50% of their rows instead of 46% (limit 65%). The
density limit of 70% still covers the whole strip.

The scan swap replaces every flip-flop, and later stages add buffers, so
each placement stage joins the new cells of the east units to the group
before it places: global placement (scan flops, scan enable buffers),
placement (port and repair buffers) and global routing (repair buffers). The
clock tree stage does not, so its hold buffers stay outside the fence.

3. Scan enable trunk
--------------------

The first run with the fence ended global routing with four slew misses,
all at the inputs of the scan enable tree's fourth level::

    scan_enable_tree_4_3/A   320.00  326.92   -6.92 (VIOLATED)
    scan_enable_tree_4_0/A   320.00  320.93   -0.93 (VIOLATED)

Setup repair at the clock tree had sized all cells together (``Resized
31658 instances: 3072 up, 3412 down``) and taken the 21 trunk buffers from
BUFx12f down to BUFx2, because the scan enable is constant in both modes and
carries no timing. The committed flow had not taken that path on its run, so
the trunk had kept its size by chance. The placement stage now marks the
trunk buffers do-not-touch, and the second run kept them at BUFx12f with no
slew miss.

4. Results
----------

The table compares the committed flow and the fenced flow on the same
netlist and machine (``THREADS=4``). Run 1 is the fence alone, run 2 adds the
trunk mark. Slacks are the flow's own, at SS for setup and FF for hold, and
overflow is the router's count of gcell edges over their raw capacity. The
committed flow gave the layout of record 16 again (83,984 cells, +33.9 ps on
the flow's own timer).

====================================  ============  ============  ============
Figure                                Committed     Run 1         Run 2
====================================  ============  ============  ============
WNS after placement (ideal clocks)    +53.1 ps      +46.5 ps      +46.5 ps
WNS, global route                     +20.9 ps      +20.7 ps      +23.7 ps
Hold, global route                    +10.0 ps      +10.1 ps      +10.0 ps
Overflow, global route                2             2             4
Edges over the adjusted capacity      7             6             6
Slew misses, global route             0             4             0
Cells, global route                   83,984        83,465        83,398
Wire length, global route             769,354 um    799,900 um    798,993 um
WNS, final                            +33.9 ps      n/a           +30.7 ps
Hold, final                           +8.9 ps       n/a           +8.3 ps
Router violations                     0             n/a           0
Area with macros                      20,354 um2    n/a           20,329 um2
====================================  ============  ============  ============

Runs 1 and 2 differ only in the sizes of 21 buffers, so an overflow of 2
against 4 is within the spread of the router. The overflowing edges moved
from the east side of bank column 4 to the west edge of column 0 and the
north end of the line-buffer column, each one track over on M6. The
congestion map shows two new full columns in the east strip, over the
drain's logic, and a cooler north end of the lane region, where part of the
drain had been. The wire length rose by 4%, though the nets that span the
whole bank array fell from 201 to 98 (after the clock tree). Where the rest
of the length went was not analysed.

The registers of each unit in the fence, in the band and outside the strip
after the final stage of run 2 are given below.

=======================  ======  ======  =======
Unit                     Fence   Band    Outside
=======================  ======  ======  =======
``u_tile_drain``         2,725   0       0
``u_ahb_regs``           796     0       0
``u_clk_rst``            6       0       16
``g_lane``               0       0       5,555
``u_tile_ctrl``          0       38      2,343
``u_bank_xbar``          0       0       524
``g_bank``               0       19      3,525
``u_settings_rx``        0       125     575
``u_pll_ctrl``           0       1       11
hand-offs (4 units)      0       5       19
=======================  ======  ======  =======

The fabric clock's root buffer stands in the band at (191.8, 82.6) um, 25 um
from the ``clk_fabric`` pin.

Sign-off's ``placement``, ``slack`` and ``electrical`` checks then ran on the
final layout of run 2 (``--only``, 12 minutes on 4 cores) and passed::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: ... setup_slack_ns=0.038005 hold_slack_ns=0.007963

The same checks gave +39.8 ps and +8.6 ps on the layout of record 16.
Sign-off's ``ir`` check alone (20 minutes with its workload power) also
passed, at 1.23% (8.6 mV) on the worst net against 1.26% for record 16,
though the drain's logic is now packed into the east strip that record 14
found 45 um from the last VDD bump column.

5. Not checked
--------------

The band admits any cell, so 38 tile-controller registers
(``message_q`` and ``descriptor_q``, the tile message that the drain takes
through the tile hand-off) and 125 settings-receiver registers
(``pending_q``, loaded from the AHB registers, and ``active_q``) sit in it,
though none is in the fence. The twelve ``u_pll_ctrl`` registers
moved east with the AHB registers to x 180 to 200 um, from 100 to 120 um.
Their paths to the PLL pins are timed at the reference clock and met.

The whole sign-off run, the project checks, equivalence and the early
sign-off were not run on this layout, and neither were sign-off's routing
and deck checks. ``runs/signoff.csv`` holds the figures of record 16, so
sign-off's ``record`` check will compare against another placement. The
floorplan rule check passed on the placed database of run 2 (east strip
60.9% of its rows against 70%).

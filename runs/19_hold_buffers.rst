Hold buffers by endpoint class
==============================

1. Breakdown
------------

Hold repair of the layout of record ``18_signoff_88ff29c`` inserted 2,315
buffers after the clock tree and 1,642 after global routing, about 5% of the
placed cells. That layout was rebuilt from the clock tree on with the same
scripts and gave the same counts. ``make hold-buffers`` (script
``scripts/hold_buffers.tcl``) then broke the buffers down. It follows each
buffer forward to the endpoints behind it, takes every hold buffer out,
times the design again in both modes at both corners on placement
estimates, and gives each buffer the class of the endpoints that it serves.
A buffer counts under a mode and corner where one of its endpoints then
misses the 10 ps margin. The column ``met`` counts buffers whose endpoints
all meet the margin without them, and ``SS too`` those whose endpoints also
miss at the slow corner. Leakage is that of the slow corner.

The breakdown of the rebuilt layout after global routing is given below.

====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======
Class                 Stage         Buffers  Area um2  Leakage nW  func  shift  both  met   SS too
====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======
Scan inputs (SI)      clock tree    2,200    187.64    2,732.5     0     29     1842  329   163
                      global route  1,281    96.39     1,287.3     0     1      541   739   41
PLL settings pins     clock tree    10       0.96      15.7        0     0      8     2     0
                      global route  5        0.36      5.1         0     0      3     2     0
ISP stream ports      global route  192      16.80     248.9       0     0      0     192   0
AXI and AHB ports     clock tree    15       1.36      29.7        15    0      0     0     0
                      global route  10       0.73      13.8        8     0      0     2     0
Other flip-flops      clock tree    90       7.58      115.5       0     0      31    59    0
                      global route  154      11.43     161.0       0     0      15    139   0
All                   both          3,957    323.25    4,609.5     23    30     2440  1464  204
====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======

No buffer served an SRAM macro pin or was classed with the wrappers'
falling-edge capture registers. The PLL's settings pins need 60 ps of
hold to the reference at the pin, which the ``clk_ref`` registers of
``pll_ctrl`` cannot give without delay, so those 15 buffers stay. The other
classes were traced to three causes.

2. Causes
---------

Shift hops across gated branches. The chains were stitched by location
alone, in strips and rows, so consecutive flops often hung on different root
clock gates (the four lanes, the line buffer, the bank write side, the
table) or on the always-on branch. Of 17,550 shift hops, 2,439 crossed
between root branches and 1,268 of those missed the margin without buffers,
against 338 of 3,794 hops between leaves of one gate and 90 of 10,888 hops
within one leaf. A hop has only the clock-to-output of the launching flop
(26 to 39 ps at FF) against the hold time, the 10 ps uncertainty and the
10 ps margin, so a capture clock later than the launch clock by a few ps
already misses. A typical path at FF, without the buffers, launched under
the gate of lane 1 and captured under the table's gate::

    10.60   65.59 ^ u_clk_rst.g_lane_gate[1].u_lane_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     0.67  139.91 ^ g_lane[1].u_lane.lane_u[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    25.99  165.89 v g_lane[1].u_lane.lane_u[8]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     0.59  166.49 v u_tile_ctrl.g_slot[3].band_q[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    13.21   90.99 ^ u_clk_rst.u_table_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     1.72  174.79 ^ u_tile_ctrl.g_slot[3].band_q[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           -22.04   slack (VIOLATED)

ISP inputs against the forwarded clock. The stream has a minimum input delay
of 0 against ``isp_clk_o``, which left from a leaf of the always-on branch
at about the time the input registers are clocked. Only the input port
buffer (8 to 12 ps at FF) then stood against the hold time, the uncertainty
and the margin, and the bits came out a few ps short on global routes
(``capture_data_q[22]`` at +7.35 ps in the layout of variant 1).

Padding after global routing. In the layout of variant 1, 284 endpoints were
under the margin at the fast corner on global routes, against 7 on the
placement estimate. The three such paths looked at crossed between root
branches (``u_settings_rx`` on the always-on branch to ``u_tile_ctrl`` under
the table's gate, for one) with 27 to 46 ps of skew. The repair then pads
every end near the margin as well. With the chains and the forwarded clock
mended, no ISP input was under the margin just before the repair, yet it put
122 buffers on them. Setup repair's sizing of all cells at that stage was
not the cause. Cut to the failing paths, or without threshold swaps, it left
the count as it was (963 and 967 buffers, against 963).

3. Fixes
--------

The scan stitching groups the flops of each strip and edge by the clock
gates above them (``clock_gates`` in ``flow/scan.tcl``) and chains the
groups one after the other, each group in the serpentine order as before.
The chains keep their ports, domains and lengths, and still end on no
synchronizer stage. The clock tree stage drives ``isp_clk_o`` from the leaf
net that clocks most of the ISP input registers, through one BUFx2 ahead of
the port buffer, so that the forwarded clock leaves after the registers'
clock. Hold repair after global routing pads no end that already meets the
margin, with the router's own option, which stands in the tools' make
include. Targets, uncertainties, derates and the 10 ps margin are unchanged.

4. Results
----------

The variants were judged at global routing. Slacks are the flow's, setup at
SS and hold at FF over both modes.

=========================================  ==========  ============  =====  ========  ==========  ========  =======  ======
Variant                                    Clock tree  Global route  All    Area um2  Leakage nW  Setup SS  Hold FF  Cells
=========================================  ==========  ============  =====  ========  ==========  ========  =======  ======
Record 18 scripts                          2,315       1,642         3,957  323.25    4,609.5     +20.9     +10.0    83,984
1: chains grouped by clock gate            505         963           1,468  119.06    1,740.0     +21.1     +10.0    81,317
2: 1, ``isp_clk_o`` from the ISP leaf      505         951           1,456  117.40    1,707.1     +10.6     +10.1    81,301
3: 2, with the delay buffer                505         895           1,400  113.49    1,661.6     +29.1     +10.0    81,243
4: 3, no padding after global routing      505         210           715    55.16     768.0       +29.0     +10.0    80,558
=========================================  ==========  ============  =====  ========  ==========  ========  =======  ======

Variant 4 was routed in detail and went through the ECO and fill stages.
The router reported 0 violations, and the ECO stage found nothing to repair
on extracted wires::

    eco_before: slow       setup worst     32.3 ps  tns        0.0 ps
    eco_before: fast       hold  worst      8.6 ps  tns        0.0 ps
    eco: 0 slew, load or slack misses before repair

Sign-off's slack check on the final layout (``--only slack``, both modes,
three corners) passed::

    PASS  slack        42 of 42 items passed, 401 s
    figures: period_ns=10 setup_slack_ns=0.039457 hold_slack_ns=0.007684

Against record ``18_signoff_88ff29c`` that is 0.3 ps less setup slack and
0.9 ps less hold slack, with 3,426 fewer cells and 264 um2 less area.
Sign-off's clocks check passed as well (19 of 19 items), with 35.8 ps of
clock skew and 23.8 ps of port skew, against 26.7 and 12.6 ps in record
``16_signoff_130f28b``. The port skew is that of a scan port register in
shift mode, and the functional port registers stay within 10.2 ps of the
mean. ``make check-clocks`` gave 31.6 ps of ``clk_core`` skew at SS and
25.9 ps at FF (24.1 and 24.0 ps in record 18), within the 47 ps of the
specification. The rise at SS was not traced. Sign-off's electrical check
passed (13 of 13 items).

The breakdown of variant 4 on the final layout is given below. In the
layout of variant 1, whose chains are the same, the shift hops cross root
branches 66 times, and 12 of those miss without buffers, against 214 of
4,703 hops between leaves of one gate and 45 of 12,736 within one leaf.

====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======
Class                 Stage         Buffers  Area um2  Leakage nW  func  shift  both  met   SS too
====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======
Scan inputs (SI)      clock tree    376      28.40     374.5       0     19     268   89    23
                      global route  77       5.73      74.7        0     0      30    47    1
PLL settings pins     clock tree    10       0.96      15.4        0     0      8     2     0
                      global route  4        0.41      7.8         0     0      4     0     0
AXI and AHB ports     clock tree    10       0.90      21.2        10    0      0     0     2
                      global route  14       1.05      20.6        6     0      0     8     0
Other flip-flops      clock tree    109      8.21      113.1       0     0      41    68    0
                      global route  115      9.49      140.7       0     0      19    96    0
All                   both          715      55.16     768.0       16    19     370   310   26
====================  ============  =======  ========  ==========  ====  =====  ====  ====  ======

``make check-scan`` passed on the restitched netlist (16 of 16 chains).
``make check-floorplan`` first failed on chain 6: the successor of
``g_lane[2].u_lane.start_1``, a flop that also drives a wide control net,
takes its scan input nine buffer levels down that net's tree, and the
check's search stopped at eight. The search now goes 16 levels deep, and
the check passes on this layout and on that of record 18. With one scan
input of chain 6 cut by hand in a scratch copy, it fails again.

5. Failed and unchecked
-----------------------

Two trials on the layout of variant 1 changed only the setup repair after
global routing: cut to the cells of failing paths, and without threshold
swaps. Neither moved the count (963 and 967). Driving ``isp_clk_o`` from the
ISP leaf without the delay buffer (variant 2) saved 12 buffers and left the
ISP inputs 3 ps short of the margin. Ending the padding at the clock tree
stage as well saved 73 buffers there but needed 55 more after global routing
(697 in all), and left hold at +9.6 ps on global routes, under the margin,
so it was not kept.

Square tiles of 10.8 um in serpentine order, within each gate group, were
tried on the stitching of variant 4, to keep more hops under one leaf
buffer. The layout took 437 and 78 buffers (515 in all), but the hops
between leaves of one gate stayed as many (4,616 against 4,703), and as many
scan inputs missed without buffers (301 against 278). Most of the saving lay
with other flip-flops after global routing (2 buffers against 115), which
the chain order does not reach, so it was taken for the spread between
placements and not kept. Variants 1 to 4 share one placement, so their
differences are not of that kind.

The skew between root branches on global routes, which leaves the 216 ends
under the margin that the repair after global routing still mends, was not
treated in the tree itself. The remaining scan buffers sit on hops between
leaves of one gate, whose order is fixed before the tree exists. Ordering
each chain by clock arrival after the tree was not tried, because it would
lengthen the scan wires and change the chain order after the stitching
report. The breakdown times without the buffers on placement estimates, so
buffers that cover a miss seen only on global routes count as ``met``. The
ISP's own view of the forwarded clock, which now leaves about one buffer
later, has not been checked with the ISP side. Sign-off's ``record`` check,
which compares a run's figures with ``runs/signoff.csv``, was not run, and
the hold figure there will differ. No whole sign-off run was made on this
layout.

Trial of the compact derivative through global routing
======================================================

1. Budgets
----------

The derivative's core, 198.072 x 151.200 um, is 14.3 um narrower and 12.2 um lower than release 1.3's. The area
budget came from release 1.3's placed and routed cells by region (``make region-cells`` on ``build/gdc``)::

    region_cells: fence        22.90 x  163.35 um, rows   3740.1 um2, cells   2397.3 um2,  64.1 %
    region_cells: east         27.21 x  163.35 um, rows    705.0 um2, cells    380.1 um2,  53.9 %
    region_cells: west         30.02 x  163.35 um, rows   3881.7 um2, cells   2084.2 um2,  53.7 %
    region_cells: lanes        77.61 x  163.35 um, rows  12398.2 um2, cells   6200.9 um2,  50.0 %
    region_cells: channel0      8.26 x  142.50 um, rows    592.5 um2, cells    325.0 um2,  54.9 %
    region_cells: channel1      8.26 x  142.50 um, rows    592.5 um2, cells    336.4 um2,  56.8 %
    region_cells: channel2      6.53 x  142.50 um, rows    631.6 um2, cells    446.2 um2,  70.6 %

The lanes held 50% and the fence 64%, so the first settings took width from the fence (planned at 70% in place of
60%) and from the paired channels (70% in place of 60%) as well as from the lanes. The line-buffer column stays where
the PLL keep-out puts it. The floorplan gave::

    floorplan: slot 202.400 x 155.700 um and 31500.0 um2, core 198.072 x 151.200 um from it
    floorplan: cells 10995.0 um2, macros 7225.5 um2, core 198.07 x 151.20 um (60.8 %)
    floorplan: east strip 2240.6 um2 fenced, 139.1 um2 border, fence 21.17 um and band 4.32 um wide
    floorplan: channel of columns 0 1, 518.5 um2 held, 7.40 um wide
    floorplan: lanes and west strip 8623 um2 of cells in 13733 um2, 63 %, limit 65 %
    pins: fabric    287 pins on the east  edge, 2.03 to 152.03 um, spacing at least 0.096 um

2. First placement
------------------

The first global placement stopped at the fence::

    [INFO GPL-0019] Utilization:                   100.255 %
    [ERROR GPL-0301] Utilization 100.255 % exceeds 100% in region east_strip.

The placer reads a region's density limit as its capacity, and the fence was planned at 70% under a limit of 70%.
The limits were raised above the planned densities where the plan had raised them (fence and band 80%, channels 75%,
west strip 75%). The lanes keep 65%. The second attempt placed at 90% of the limited capacity outside the fence
(release 1.3: 72%) and 88% in it (86%).

3. Global routing
-----------------

The trial ran to global routing with the spare plan of release 1.3. Its figures, beside release 1.3's, are listed
below.

=======================================  ===============  ===============
Figure                                   Release 1.3      Trial
=======================================  ===============  ===============
Setup at SS, placement (ideal clocks)    +31.2 ps         +22.1 ps
Setup at SS, clock tree                  n/a              -0.2 ps
Setup at SS, global route                +33.5 ps         +19.3 ps
Hold at FF, global route                 +9.8 ps          +9.9 ps
Gcell edges over capacity                11               38
SLVT share, global route                 6.3%             7.1%
Lanes, placed density                    49.3%            61.6%
=======================================  ===============  ===============

Before the repair of the global-route stage the worst core paths were the crossbar's side valid bits
(``u_bank_xbar.side_valid[0]``, -18.4 ps), a bank SRAM's write data and the lanes' corner sums, the paths of release
1.3. The congestion map (``build/gdc_compact/reports/9_congestion.png``) shows the pattern of release 1.3's: the
hottest gcells lie below the bank columns 3 and 4 at the south edge, where the read side turns east, and in the row
gaps of that pair. Nothing in the lanes approached the paths or the map's limits, so the floorplan settings were kept.

4. Spare reach
--------------

The floorplan check on the trial's placement failed on two control-unit registers::

    check_floorplan: FAIL register u_isp_rx.events_toggle_q\[2\]$_SDFF_PP0_ of u_isp_rx has no spare group within 20.0 um (23.81 um)

The event toggles of version 2 sit in ``isp_rx``, and their reader is in the east strip, so placement put two of
them inside the channel of columns 2 and 3, where no group may go. From the spares stage to global routing, a
register's distance to its nearest group grew by up to 4.9 um, and a control-unit register's by up to 2.5 um. The
derivative's spare stage therefore plans 5.0 um and 3.5 um inside the two distances, gives a group to each
control-unit register that the unit's grid leaves out of reach, and, for a register in a channel that no place outside
can reach, puts the group in the channel beside it (specification, section 14.6).

Not run on the trial: detailed routing and sign-off, which followed on the next layout (run record
``46_compact_closure``).

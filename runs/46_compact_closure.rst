Closure of the compact derivative
=================================

1. First routed layout
----------------------

The layout after the trial (run record ``45_compact_trial``) kept its floorplan and added the derivative's spare
margins: 5.0 um inside the 30 um distance and 3.5 um inside the 20 um distance of the control units, with a group for
each control-unit register still out of reach. The spare stage placed 148 groups, and the flow ran to the final
database at +18.7 ps of setup at SS and +5.7 ps of hold at FF by its own timer, with no router violation. Its whole
sign-off run failed one check::

    FAIL  clocks       17 of 19 items passed, 1822 s
            fail slew/func/TT: 62.983 ps (at most 60), u_bank_xbar.bank_wr_mask[4]$_DFF_P_/CLK; 2 of 17798 pins over

Two leaf nets of the tree ran long wires to far sinks: ``clknet_leaf_90__019404_`` to crossbar registers beside
column 3 and ``clknet_leaf_0_clk_fabric`` to a capture gate of bank 1. The flow times SS and FF only, where these pins
read 66.8 and 72.9 ps against 51 ps for the next pin. The routed repair stage (``flow/eco.tcl``) now splits a clock
net with a pin over a level's bound at SS, 55 ps for the derivative, by a second driver of the same cell for the far
half of its sinks::

    eco: clknet_leaf_0_clk_fabric split, 2 of 5 sinks on a second driver at (160.57, 78.44)
    eco: clknet_leaf_90__019404_ split, 5 of 11 sinks on a second driver at (156.29, 30.56)
    eco: 0 slew, load or slack misses after repair

The second whole run of that layout gave ``SIGNOFF PASS`` with 29 checks (+25.7 ps of setup at SS, +8.5 ps of hold),
but the floorplan check of CI then failed the derivative's spares stage, both on this layout and on CI's own
placement with the tool's pins::

    check_floorplan: channel   89.7 % of its rows, limit 75 %
    check_floorplan: FAIL region channel is 89.7 % full, over its limit of 75 %

The channel of column 4 faces no other column, so the spare stage of release 1.3 did not keep it free, and the
groups for registers out of reach at the derivative's wider margin had filled it (101.5% in CI's placement, with 182
groups). The derivative now keeps every channel free (``spare_free_channels``), as the paired ones always were, and a
register inside a channel that no place outside reaches takes a group beside it.

2. Second layout
----------------

With every channel kept free the spare stage placed 102 groups (1,530 cells), four of them in the channel of columns
2 and 3 beside registers there, and the floorplan check passed at the spares stage (channels at 72.1%, 74.4% and
71.3%). The tree came out at the same estimate (24 ps of skew), but routed it read 66.9 ps on ``clk_core`` and
106.1 ps on ``clk_fabric`` at SS before any repair, against the limit of 47.2 ps (5% of 943 ps), with the latest
registers in the channels (``u_isp_rx.events_toggle_q[2]`` at 339.4 ps, a bank read register at 350.2 ps). Global
routing left 86 gcell edges over capacity, against 30 on the first layout, and 27 clock pins passed 55 ps at SS. The
split of the first layout, one buffer level down for the far sinks, raised the skew to 87.3 ps, since those sinks
were already the latest. The split now copies the leaf's own driver onto the same parent net, which kept the depth
(67.3 ps), but the tree itself had to change.

3. Final layout
---------------

The tree builder warned that routing may add 26 ps to its estimate, which the channels' detours exceeded. The
derivative's tree is therefore built to 30 ps in place of 40 ps. The third layout, from the same placement, gave the
figures below by the flow's timer, beside the trial's and release 1.3's.

=======================================  ===============  ===============  ===============
Figure                                   Release 1.3      Trial            Final layout
=======================================  ===============  ===============  ===============
Setup at SS, placement (ideal clocks)    +31.2 ps         +22.1 ps         +21.9 ps
Setup at SS, clock tree                  n/a              -0.2 ps          +16.3 ps
Setup at SS, global route                +33.5 ps         +19.3 ps         +26.6 ps
Hold at FF, global route                 +9.8 ps          +9.9 ps          +9.0 ps
Gcell edges over capacity, global route  11               38               17
Setup at SS, final                       n/a              n/a              +39.6 ps
Hold at FF, final                        n/a              n/a              +8.3 ps
``clk_core`` skew at SS, final           39.8 ps          n/a              34.5 ps
SLVT share, final                        6.3%             n/a              7.3%
Placed cells, final                      83,934           n/a              83,641
Utilization of the core, final           59.1%            n/a              68.6%
=======================================  ===============  ===============  ===============

The detailed router left no violation. The routed repair split two leaf nets of the fabric clock, whose pins passed
55 ps at SS, by copies of their drivers (47 cells added or resized, 91 nets routed again, no miss left)::

    eco: clknet_leaf_1_clk_fabric split, 3 of 6 sinks on a copy of its driver at (157.52, 16.11)
    eco: clknet_leaf_2_clk_fabric split, 4 of 9 sinks on a copy of its driver at (164.27, 109.15)
    eco: 0 slew, load or slack misses after repair

gdc and the grade set no bound, and their final DEFs stayed bit for bit those of release 1.4 (sha256 9361be5c... and
1c1f6dd3...).

4. Sign-off
-----------

``signoff run signoff/gdc_compact.toml -j 8 --record`` on the final layout, built by make from commit f6eb437,
gave ``SIGNOFF PASS`` with 29 checks in 41 minutes, beside the project checks::

    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           4 of 4 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS gdc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the derivative's 19 figures to ``runs/signoff.csv``. The figures of the run and of the project checks on the
same layout are listed below.

=========================================  =====================================  ==============================
Figure                                     Value                                  Source
=========================================  =====================================  ==============================
Setup at SS, ``func`` and ``shift``        +53.1 ps, +149.8 ps                    sign-off ``slack``
Hold at FF, both modes                     +8.0 ps                                sign-off ``slack``
Die area                                   31,476 um2 (at most 31,500)            sign-off ``goals``
Static drop, VDD and VSS                   1.30%, 1.03%                           sign-off ``ir``
PLL pair drop                              0.334%                                 ``check-pll-drop``
Power, workload run                        88.1 mW                                sign-off ``power``
Idle standard-cell power                   3.7% of full load (1.37 of 37.1 mW)    ``check-power``
``clk_core`` skew, SS and FF               34.5 ps, 23.2 ps (limit 47.2)          ``check-clocks``
Latency                                    16 cycles                              ``check-latency``
Scan chains                                16 of 16                               ``check-scan``
Unknown control outputs after reset        0                                      ``check-reset``
SLVT share, utilization                    7.3%, 68.6%                            ``check-shares``
Spare distances, final                     25.76 um, 16.88 um                     ``check-floorplan-final``
Hold buffers                               754 (782 in release 1.3)               hold-buffer report
=========================================  =====================================  ==============================

Not run on the final layout: the hand-off views (built on the first routed layout only), ECO 1's event runs outside
sign-off (they ran as its extra bench), and the whole ``make signoff`` of the four levels.

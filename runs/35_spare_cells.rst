Spare cells of release 1.3, and the repair growth of release 1.2
================================================================

1. Spare insertion
------------------

The spares stage (``flow/spares.tcl``) was first run with the plan of the specification (section 8.4) but with
the greedy groups planned right at the 30 um limit and 104 groups. Legalization then moved groups and registers by
up to 1.3 um, so the floorplan check's distances would not have held on the legalized database. The greedy groups
are now planned 1.5 um inside the limit, which gives 110 groups. The same first run missed hold by 1.6 ps at SS on
the extracted wires, at one end (``g_lane[1].u_lane.x_offset_5[1]/D``)::

    eco_before: slow       hold  worst     -1.6 ps  tns       -1.6 ps
    eco: 1467 cells added or resized

The repair on the routed database padded every end under the 10 ps hold margin, not only the one that missed, and
added 1,345 buffers. It now pads only the ends that miss, as the repair at global routing does (commit 2e6398e).
With 110 groups that run found nothing to repair.

The constraint check of CI failed on the spares, with 330 lines of ``checks: FAIL unclocked register/latch pins:
spare_g001_sdfh_1/CLK``, because the timer's setup check lists every register clock pin without a clock, tied or
not. The check now excuses a clock pin only where the timer holds it at a constant. On a copy with one spare's
clock pin moved to an undriven net it failed with ``checks: FAIL unclocked register: spare_g005_sdfh_1/CLK``. The
floorplan check was seen to fail on copies of the spares database: with one input of ``spare_g017_nor2_1`` cut
(``FAIL spare input spare_g017_nor2_1/B is not connected``), with group 42 removed as well (21 failures, among them
``FAIL 218 spares of kind nand2 (NAND2x1_ASAP7_75t_R), planned 110 groups of 2`` and ``FAIL register
u_tile_ctrl.descriptor_q[1][22] of u_tile_ctrl has no spare group within 20.0 um (20.84 um)``), and without the
stage's plan file.

The spares stage of the build of commit ffd4aaf printed::

    spares: grid 8 x 5 at 26.55 x 32.67 um for a distance of 30.0 um
    spares: 40 grid groups, 21 moved out of keep-outs, 0 points without a register
    spares: u_ahb_regs       800 registers,  4 groups added, worst distance 19.12 um
    spares: u_isp_rx         261 registers,  9 groups added, worst distance 18.41 um
    spares: u_tile_ctrl     2499 registers, 22 groups added, worst distance 19.93 um
    spares: u_tile_drain    2741 registers, 12 groups added, worst distance 18.85 um
    spares: 23 groups added for registers out of reach
    spares: 110 groups, 1650 cells, 2.05 % of 80395 standard cells

The counts by kind held at every stage to the final database, with every logic and tie cell still ``dont_touch``,
every output open and every spare clock pin on a tie net. The tree builder's sink counts equal those of release
1.2. In the routed layout the worst register lies 29.16 um from a group against the 30 um limit, and the worst
control-unit register 20.66 um against 20 um, which the check holds at the spares stage (19.93 um) but not after
legalization.

2. Repair growth from release 1.1 to 1.2
----------------------------------------

The hold buffers rose from 792 to 938 and the SLVT share from 4.0% to 7.3% between releases 1.1 (commit 6871040) and
1.2 (commit 5a30005). Both were rebuilt with ``make gds`` in worktrees of their own, with 4 threads, and each gave
the figures of its release. A rebuild of commit 5a30005 was byte for byte the same as one with 8 threads, so the flow
repeats exactly. Between the two commits only ``rtl/tile_ctrl.sv`` changed the layout's inputs (the drain's hand-off
order, 679 more synthesized cells); the settings, constraints and scripts that changed serve the checks, the views
and the sustained runs.

==========================================  ====================  ====================
Figure                                      Release 1.1           Release 1.2
==========================================  ====================  ====================
Cells, synthesized / placed / final         74,414 / 79,747 /     75,093 / 80,379 /
(with the 25 macros)                        81,607                82,400
Hold buffers, clock tree / global route     709 / 83              719 / 219
Hold buffers at scan inputs                 380                   456
Hold buffers at other flip-flops            296                   378
SLVT, place / clock tree / global route     5.8% / 4.0% / 4.0%    4.9% / 3.6% / 7.3%
Setup at global route before repair, SS     -10.8 ps              -27.5 ps
Setup, ``func``, SS, final                  +19.1 ps              +28.5 ps
Hold, ``func``, FF, final                   +4.5 ps               +6.2 ps
==========================================  ====================  ====================

The hold buffers rose at global routing, 136 of the 146. The ends that gained them are in logic the RTL change did
not touch: ``u_tile_ctrl.descriptor_q`` from ``u_settings_rx.active_q`` (0 to 49 buffers), the scan inputs of the
banks' falling-edge launch flip-flops (46 to 94) and ``u_line_buffer`` data from ``u_isp_rx.out_data_q`` (1 to 19).
Routed again without repair, the two clock tree databases had 85 and 217 ends under the margin on global routes. On
``descriptor_q`` the capture clock moved 13.2 ps and the launch clock 5.0 ps from placement estimates to global
routes in release 1.2, against 10.9 and 8.2 ps in release 1.1. The rise is the new netlist's placement and clock
tree, whose branches drift apart on global routes, and not a change of the flow.

The SLVT share rose at the same stage. The setup repair at global routing kept a sizing pass over all cells in
release 1.2, which took the worst slack from -27.5 to +16.7 ps and changed 7,754 cells (2,131 up, 199 down and 5,424
threshold swaps), of which 3,303 went to SLVT: about 2,000 in the lanes, 1,030 in the crossbar, 171 in
``tile_ctrl`` and 74 in ``isp_rx``. In release 1.1 the same pass made the worst slack worse (-10.8 to -21.6 ps) and
was taken back. Only four ends missed before the pass, led by ``u_bank_xbar.side_valid[2]``. Two scratch rebuilds
of release 1.2 from global routing on, one with the setup repair limited to failing paths and one without threshold
swaps, gave 3.7% and 3.6% SLVT with 935 and 938 hold buffers, so the sizing pass raised the share and not the hold
buffers. Neither change was kept, since the share lies far under its 28% limit; release 1.3 has 6.3%.

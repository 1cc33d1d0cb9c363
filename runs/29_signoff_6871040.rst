Sign-off of commit 6871040
==========================

1. Runs
-------

A first ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 5099c1a failed one check::

    FAIL  crossings    8 of 11 items passed, 1061 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry:
            u_tile_ctrl.message_q[85] (clk_core) to u_tile_drain.message_store_q[5] (clk_fabric), ...
            fail synchroniser/u_tile_handoff.request_q: logic ahead of
            u_tile_handoff.u_acknowledge_sync.stage1_q joins u_tile_drain.message_valid_q,
            u_tile_handoff.acknowledge_q, u_tile_handoff.u_request_sync.stage2_q and can glitch

The drain's new store column register takes the tile message as the
message register does, and the configuration named only the latter. In the
netlist the gate ahead of the acknowledge synchronizer was an AND4 whose
inputs included an OR of the drain's message flag and the request
synchronizer, logic that synthesis had shared from the acknowledge
register's next state; the term is redundant but can glitch. Commit 04cc20d
makes each hand-off's request and acknowledge level one AND cell, which the
synthesis script keeps (commit dec73f0), and commit b4d6243 names the store
column register in the crossing entry. The run was stopped after the other
checks up to ``ir`` had passed.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6871040
then rebuilt the block from RTL to GDS and ran the whole sign-off command and
every project check. The command wrote ``runs/signoff.csv``. The verdict
was::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed.

2. Figures
----------

The main figures of the run are listed below, with those of record 26 for
comparison.

=====================================  ================================  ================================
Figure                                 Record 26 (a212a9e)               This run (6871040)
=====================================  ================================  ================================
Setup, ``func``, SS                    +16.8 ps                          +26.5 ps, inside lane 1
Hold, ``func`` and ``shift``, FF       +5.6 ps                           +3.2 ps, input register to
                                                                         line buffer
Setup, ``shift``, SS                   +190.8 ps                         +129.8 ps
Static drop                            VDD 1.35%, VSS 1.33%              VDD 1.41%, VSS 1.10%,
                                                                         VDDPLL 0.20%, VSSPLL 0.14%
Power, ``workload`` run, TT            87.6 mW, macros 53.8 mW           87.2 mW, macros 53.8 mW
Cells, synthesized and placed          73,275 and 81,012                 74,389 and 81,582
Utilization, wire length               58.6%, 629,001 um                 58.9%, 639,051 um
Router and deck                        0 violations, 59,774 markers      0 violations, 59,576 markers
Coverage, lines and branches           100%, 100%                        100%, 100%
Mutants, all and control               93.3%, 90%                        90%, 90% (86.7%, 85% by the
                                                                         design's bench alone)
=====================================  ================================  ================================

The project checks gave the following figures.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
``check-reset``                        0 unknown control outputs
``check-latency``                      16 core cycles
``check-shares``                       SLVT 4.0%, utilization 58.3%
``check-scan``                         16 of 16 chains
``check-clocks``                       ``clk_core`` skew 43.1 ps SS (4.6%), 23.2 ps FF;
                                       insertion 295.4 ps SS, 171.5 ps FF
``check-power``                        idle 1.161 mW, full load 36.129 mW, 3.2%
``check-pll-drop``                     0.334% (VDDPLL 0.197%, VSSPLL 0.137%)
``make hold-buffers``                  792 buffers, none at an SRAM pin
=====================================  ===============================================

The worst setup path at SS of ``func`` runs inside lane 1, from the
registered output row to the high partial product of the inverse map
(``g_lane[1].u_lane.v_4[7]`` to ``tv_high_5[23]``). The worst hold path at
FF, in both modes, runs from the input beat register to the line buffer's
write data (``u_isp_rx.out_data_q[1]`` to ``u_line_buffer.data_1[1]``). The
lane-side add of the store column offset ahead of the slot lookup (design
review, finding H2) is not among the worst paths.

3. Power by unit
----------------

``check-power`` simulated the routed netlist in the ``idle`` window (15,959
to 18,459 ns of the ``idle`` run) and the ``workload`` window, at TT without
the macros.

===============  ========  =========  ======
Unit             Idle mW   Load mW    Idle %
===============  ========  =========  ======
u_tile_drain     0.006     1.398      0.4
u_ahb_regs       0.044     0.045      97.7
u_isp_rx         0.191     0.523      36.6
u_settings_rx    0.015     0.015      98.9
u_tile_ctrl      0.055     2.845      1.9
u_bank_xbar      0.006     1.411      0.4
u_line_buffer    0.002     2.902      0.1
u_lane           0.051     12.333     0.4
u_out_bank       0.160     6.455      2.5
clock tree       0.591     8.077      7.3
other            0.042     0.127      32.7
total            1.161     36.129     3.2
===============  ========  =========  ======

4. Not checked
--------------

Power and drop rest on the SRAM's typical-only view and a PLL Liberty
without power, and are estimates. The kit's deck ran on 75 of the die's 374
windows. ``make bench-sustained`` is not part of ``make signoff``; its runs
on the same logic are recorded in ``28_store_columns``.

5. Release run
--------------

``make signoff SIGNOFF_FLAGS=--release`` on the same checkout, moved to
commit 3d9181d, which adds only documents and ``runs/signoff.csv``, found
every stage up to date and ran the whole sign-off command with the release
bars and every project check again. The verdict was::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed with the figures of section 2. Coverage and
mutants were counted by the design's own bench alone: 100% of lines and
branches, 86.7% of 30 mutants and 85% of 20 in control logic, against bars
of 85% and 70%.

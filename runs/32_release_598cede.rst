Release run of commit 598cede
=============================

1. Run
------

CI failed on the commits of release 1.2 in the floorplan check, which
derived the planned utilization from the current netlist (52.5%) while the
outline stays frozen (record 31, section 3). Commit 598cede holds the check
to the frozen outline and changes no input of the layout. ``.ci/run`` on a
clean checkout of that commit, with an empty ``HOME``, then passed in 8
minutes, beside the release run::

    check_floorplan: utilization at the floorplan 52.5 %, 52.0 % at the outline freeze
    check_floorplan: passed

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on another clean checkout
of commit 598cede rebuilt the block from RTL to GDS and the views, ran the
whole sign-off command with the release bars and then every project check,
in 34 minutes. The verdict was::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed. The ``record`` check compared the run with
``runs/signoff.csv`` of record 31, and every recorded figure came out the
same, slacks and power to the last digit. ``make bench-sustained`` is not
part of ``make signoff`` and was not run here; it stays a listed miss
(``signoff/pending``).

2. Figures
----------

The main figures are listed below, with those of record 29 (release 1.1)
before them.

=====================================  ================================  ================================
Figure                                 Record 29 (6871040)               This run (598cede)
=====================================  ================================  ================================
Setup, ``func``, SS                    +26.5 ps, inside lane 1           +34.5 ps, inside lane 3
Hold, ``func`` and ``shift``, FF       +3.2 ps                           +5.8 ps, at a bank macro's
                                                                         launch flops
Setup, ``shift``, SS                   +129.8 ps                         +210.3 ps
Static drop                            VDD 1.41%, VSS 1.10%,             VDD 1.67%, VSS 1.22%,
                                       VDDPLL 0.20%, VSSPLL 0.14%        VDDPLL 0.20%, VSSPLL 0.14%
Power, ``workload`` run, TT            87.2 mW, macros 53.8 mW           87.6 mW, macros 53.8 mW
Cells, synthesized and placed          74,389 and 81,582                 75,068 and 82,375
Utilization, wire length               58.9%, 639,051 um                 59.2%, 633,320 um
Global route overflow                  11 gcell edges                    18 gcell edges over the adjusted
                                                                         capacity, all with free tracks
Router and deck                        0 violations, 59,576 markers      0 violations, 60,018 markers
                                                                         in 15 rules
Coverage, lines and branches           100%, 100%                        100%, 100%
Mutants, design's bench alone          86.7%, 85%                        86.7%, 95%
=====================================  ================================  ================================

The project checks gave the following figures.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
``check-reset``                        0 unknown control outputs
``check-latency``                      16 core cycles
``check-shares``                       SLVT 7.3%, utilization 58.6%
``check-scan``                         16 of 16 chains
``check-clocks``                       ``clk_core`` skew 43.2 ps SS (4.6%), 32.6 ps FF;
                                       insertion 283.4 ps SS, 167.8 ps FF
``check-power``                        idle 1.205 mW, full load 36.578 mW, 3.3%
``check-pll-drop``                     0.334% (VDDPLL 0.197%, VSSPLL 0.137%)
``make hold-buffers``                  938 buffers, none at an SRAM pin
=====================================  ===============================================

The worst setup path at SS of ``func`` runs inside lane 3, in the
interpolation (``g_lane[3].u_lane.top_delta_8[4]`` to ``top_9[21]``). The
worst hold path at FF, in both modes, runs between two falling-edge launch
flops of one bank macro (``g_bank[2].u_out_bank.u_ram[4]``, write mask to
write address). The worst ``VDD`` point lies by the clock root buffers
beside the PLL keep-out (31.2, 33.2 um) and the worst ``VSS`` point at a
leaf buffer of a clock tree (182.4, 77.2 um).

The hold buffers by class, from ``make hold-buffers`` on the final layout::

    class                stage         buffers  area um2  leak nW SS
    scan inputs (SI)     all               456     34.15       450.1
    AXI and AHB ports    all               102      8.37       124.7
    synchronizers        all                 2      0.15         1.9
    other flip-flops     all               378     28.97       541.1
    all                  all               938     71.63      1117.7

Record 29 counted 792 on the layout of release 1.1. The cause of the
difference was not traced.

3. Power by unit
----------------

``check-power`` simulated the routed netlist in the ``idle`` window (15,959
to 18,459 ns of the ``idle`` run) and the ``workload`` window, at TT without
the macros.

===============  ========  =========  ======
Unit             Idle mW   Load mW    Idle %
===============  ========  =========  ======
u_tile_drain     0.006     1.384      0.4
u_ahb_regs       0.039     0.040      97.4
u_isp_rx         0.188     0.513      36.6
u_settings_rx    0.015     0.016      93.9
u_tile_ctrl      0.062     2.953      2.1
u_bank_xbar      0.021     1.374      1.5
u_line_buffer    0.002     2.827      0.1
u_lane           0.073     12.438     0.6
u_out_bank       0.157     6.405      2.4
clock tree       0.603     8.500      7.1
other            0.040     0.128      31.2
total            1.205     36.578     3.3
===============  ========  =========  ======

4. Mutant survivors
-------------------

A release run counts the design's own bench alone. Four mutants of the draw
over all modules survived and one in control logic::

    survivor 1 (all): rtl/tile_ctrl.sv:1196: u_tile_ctrl.scan_offset_q[2] stuck at 0 in
                      'GROUP_BITS'(j) >= scan_offset_q[GROUP_BITS-1:0]'
    survivor 5 (all): rtl/reset_sync.sv:30: u_clk_rst.u_core_reset.test_mode stuck at 0
    survivor 21 (all): rtl/tile_ctrl.sv:121: u_tile_ctrl.enable_hold_q stuck at 1
    survivor 29 (all): rtl/tile_drain.sv:852: ... stuck at 1 in 'release_valid_q <= 1'b0;'
    survivor 108 (control): rtl/tile_ctrl.sv:865: ... pointer_q stuck at 0

Survivor 21, the table clock hold stuck high, is caught by the clock-gate
bench, which the record run of record 31 counted (27 of 30). The verification
document, section 5, gives the reason that no run catches each of the others.

5. Not checked
--------------

Power and drop rest on the SRAM's typical-only view and a PLL Liberty
without power, and are estimates. The kit's deck ran on 75 of the die's 374
windows. The sustained runs of frames of changing size still stall, so the
block is not signed off on the throughput target, whatever the verdict.

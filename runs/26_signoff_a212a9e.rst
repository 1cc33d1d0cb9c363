Sign-off of commit a212a9e, with the results of the block
=========================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
a212a9e rebuilt the block from RTL to GDS and its hand-off views, ran the
whole sign-off command in both modes with ``-j 8`` and then every project
check. It took 57 min 26 s on 8 cores; the largest process held 12 GB. The
command wrote ``runs/signoff.csv``, which commit 13fbd03 holds. The verdict
was::

    FAIL  sdc          20 of 21 items passed, 1765 s
            fail output_delay/shift: m_axi_bready: no [[timing.port]] gives output_ns
    SIGNOFF FAIL gdc (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

In ``shift`` the scan bypass cell of the fabric reset synchronizer passes
``fabric_rst_n`` straight to ``m_axi_bready``, whose delay bound from the
asynchronous inputs keeps the port timed there, and the configuration gave
the AXI outputs no budget in ``shift``. Commit a575166 gives them the
functional 1,000 ps; CI's early run on the placed layout passed ``sdc`` with
it (21 of 21). Every other check passed, and every project check passed.

2. Figures
----------

The main figures of the run are listed below.

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Setup, ``func``, SS                    +16.8 ps, ``g_lane[1].u_lane`` inside the lane
Hold, ``func`` and ``shift``, FF       +5.6 ps, PLL settings pin ``fbdiv``
Setup, ``shift``, SS                   +190.8 ps
Clock skew (sign-off), port skew       44.5 ps, 20.4 ps
Static drop                            VDD 1.35%, VSS 1.33%, VDDPLL 0.20%, VSSPLL 0.14%
Power, ``workload`` run, TT            87.6 mW, of which 53.8 mW in the macros
Cells, synthesized and placed          73,275 and 81,012
Utilization, wire length               58.6%, 629,001 um
Router and deck                        0 violations; 59,774 stock markers left out
Coverage, mutants                      100% and 100%; 93.3% and 90%
=====================================  ===============================================

The project checks gave the following figures.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
``check-reset``                        0 unknown control outputs
``check-latency``                      16 core cycles
``check-shares``                       SLVT 7.4%, utilization 58.1%
``check-scan``                         16 of 16 chains
``check-clocks``                       ``clk_core`` skew 40.2 ps SS (4.3%), 31.9 ps FF;
                                       insertion 279.3 ps SS, 163.8 ps FF
``check-power``                        idle 1.194 mW, full load 36.624 mW, 3.3%
``check-pll-drop``                     0.334% (VDDPLL 0.197%, VSSPLL 0.137%)
``make hold-buffers``                  780 buffers, none at an SRAM pin
=====================================  ===============================================

3. Timing
---------

The worst setup path at SS of ``func`` runs inside lane 1, from the corner
differences to the vertical weight, and meets with 16.8 ps::

    Startpoint: g_lane[1].u_lane.cross_delta_8[0]$_DFF_P_ (clk_core)
    Endpoint: g_lane[1].u_lane.vertical_9[16]$_DFF_P_ (clk_core)
                                  0.9430    0.9430   clock clk_core (rise edge)
                                 -0.0300    1.1707   clock uncertainty
                                  0.0347    1.2054   clock reconvergence pessimism
                                 -0.0190    1.1864   library setup time
                                            1.1864   data required time
                                           -1.1696   data arrival time
                                            0.0168   slack (MET)

The worst hold path at FF, the same in both modes, ends at the PLL's
settings pin, whose 60 ps hold to the reference the ``clk_ref`` register
meets with 5.6 ps::

    Startpoint: u_pll_ctrl.fbdiv_q[0]$_DFFE_PP_ (clk_ref)
    Endpoint: u_pll (clk_ref)
                                  0.0100    0.1084   clock uncertainty
                                 -0.0059    0.1025   clock reconvergence pessimism
                                  0.0600    0.1625   library hold time
                                            0.1625   data required time
                                           -0.1681   data arrival time
                                            0.0056   slack (MET)

The worst setup path of ``shift`` at SS is the 943 ps bound from
``fabric_rst_n`` to ``u_tile_drain.frame_done``, met with 190.8 ps; the
chains themselves have more.

4. Static drop
--------------

Sign-off's ``ir`` check solved each net at the workload's power, with 1.5 mW
for each SRAM and the bumps' feed points of ``signoff/gdc_power.toml``. The
worst points lie by the clock root buffers beside the PLL (VDD, 9.47 mV at
30.7, 32.7 um) and in the fabric tree by the east strip (VSS, 9.29 mV at
182.4, 72.4 um). ``runs/ir_drop_final.png`` (``make ir-map``) draws both
rails on one scale.

5. Power by unit
----------------

``check-power`` simulated the routed netlist in the ``idle`` window (15,957 to
18,457 ns of the ``idle`` run) and the ``workload`` window (1,004 to 24,189 ns of
the ``workload`` run), at TT without the macros. Cells with no unit in their
names count to the unit of the first named cell they feed.

===============  ========  =========  ======
Unit             Idle mW   Load mW    Idle %
===============  ========  =========  ======
u_tile_drain     0.007     1.381      0.5
u_ahb_regs       0.039     0.040      97.4
u_isp_rx         0.152     0.490      31.1
u_settings_rx    0.015     0.015      98.7
u_tile_ctrl      0.062     2.812      2.2
u_bank_xbar      0.023     1.385      1.7
u_line_buffer    0.003     2.835      0.1
u_lane           0.060     12.366     0.5
u_out_bank       0.149     6.446      2.3
clock tree       0.643     8.738      7.4
other            0.041     0.116      35.2
total            1.194     36.624     3.3
===============  ========  =========  ======

The macros add an estimated 3.095 mW idle and 15.704 mW at full load.

6. Not checked
--------------

The power and drop figures rest on the SRAM's typical-only view and a PLL
Liberty without power, and are estimates. The kit's deck ran its 258 rules on 75 of
the die's 374 windows, and 59,774 markers of 16 rules that stock blocks also
break were not judged.
``make bench-sustained``, which is not part of ``make signoff``, was run on the
same RTL and is recorded in ``23_frame_change``.

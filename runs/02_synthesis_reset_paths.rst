Reset paths in synthesis
========================

1. Cause and fix
----------------

In the first synthesis the reset ports reached every synchronous reset of the
core through the test-mode select of ``reset_sync``, and the slowest of these
paths set the core clock that synthesis aimed at. These paths do not exist in
functional mode, where ``scan_mode`` is 0, and the layout times the reset
ports by their delay bounds in both modes.

The synthesis script now cuts paths from the asynchronous inputs ``rst_n``
and ``fabric_rst_n`` for synthesis alone. The constraints of the layout and
of sign-off are unchanged.

2. Before and after
-------------------

The table compares the two runs on the same RTL.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Cells                           68,226        68,302
Area with macros                17,159 um2    17,185 um2
Estimated slack, clk_core       -150 ps       +2 ps
Worst reported path             reset ports   lane datapath
SLVT share                      (not taken)   5.6 %
==============================  ============  ============

The worst estimated path is now a lane's product stage, from
``u_settings_rx.active_q[180]`` to ``g_lane[0].u_lane.pu_low_5[25]``, with
2 ps to spare. The path from the reset synchronizer's output flop to ``s_axis_tready`` is
still timed, with 7 ps to spare by the estimate.

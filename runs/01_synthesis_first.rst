First synthesis at LANES = 4
============================

1. Result
---------

The RTL with LANES = 4 was synthesized at the slow corner (SS, 0.63 V,
100 C) with the three threshold flavours of the kit, registers kept by name
and scan flops barred. The figures below are those of the netlist before the
scan swap.

==============================  =========================
Figure                          Value
==============================  =========================
Cells                           68,226
Registers                       16,457 (3,456 on the falling edge)
Area with macros                17,159 um2
Macros (24 SRAM, 1 PLL)         7,225 um2
Estimated slack, clk_core       -150 ps (clock out of reach)
==============================  =========================

The count lies above the plan of 50,000 cells and below the specification's
ceiling of 100,000, so LANES stays at 4. Registers are kept by name, constant
ones included, so one tie-low cell drives 676 pins, among them upper data
bits of the registers at the SRAM pins (``write_data_q[52]`` of every bank
macro, for example).

2. Worst path
-------------

The estimate of the layout named as the latest paths those from ``rst_n``
to ``s_axis_tready`` and to the synchronous resets of ``tile_ctrl``, 150 ps
late. The path runs through the test-mode select of the reset synchronizer, which
``scan_mode`` holds off in functional mode. Synthesis cuts a path only at a
pin under case analysis and does not pass the constant through logic, so it
took this path as real and relaxed the whole core clock to it. The record
``02_synthesis_reset_paths`` gives the fix.

First whole sign-off run
========================

1. Run
------

``signoff run signoff/gdc.toml`` ran whole, both modes, on the routed
layout of commit 917636e (a checkout of that commit with the build's
netlist, DEF and GDS copied beside it), with 6 cores. It was stopped after
55 minutes, with only the mutant check left, once its failures were known.
The checks came out as follows::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    4 of 6 items passed
    PASS  placement    4 of 4 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  equiv        4 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   11 of 13 items passed
    PASS  parasitics, slack (42 items), corners, grid, power, macros
    PASS  routing, exceptions, constrained, clocks (19 items), sdc
    FAIL  ir           2 of 4 items passed
    FAIL  gatesim      0 of 24 items passed
    PASS  drc          3 of 3 items passed

2. Failures and fixes
---------------------

==============  ==========================================================  ==============================================
Check           Report                                                      Fix
==============  ==========================================================  ==============================================
structure       67 constant outputs (burst fields, ``wstrb``, the top four  listed under ``[[allow]]`` with the interface's
                bits of each pixel field) and 3 unread inputs               reasons
                (``ahb_haddr[1:0]``, ``ahb_htrans[0]``)
crossings       4,612 crossings with no entry                               ``[[crossing]]`` entries by scheme: lock and
                                                                            hand-off synchronizers, their link resets,
                                                                            the status synchronizer, held data, resets
equiv, rtl      16 scan outputs and 17,566 registers differ                 ``[[inserted]]`` names the scan added in the
                                                                            layout, with ``scan_en`` held at 0
electrical      12 flop ``SE`` pins at up to 340 ps (limit 320)             record ``13_scan_enable_tree``
ir              VDD 4.18 %, VSS 2.84 % (limit 2.5)                          record ``14_power_grid_drop``
gatesim         every run, from random and all-ones starts:                 the testbench's resets start high and fall at
                ``s_axis_tready high during rst_n`` at 0 ns                 0.5 ns, so asynchronous resets see an edge
==============  ==========================================================  ==============================================

The crossing entries took three rounds of ``--only crossings`` to pass: the
reset-done levels of each domain reach the first stages of the other
domain's synchronizers, since each end's link reset clears the level it
sends, and synthesis writes the scan bypass of each synchronized reset as a
multiplexer with its consensus term. That term leaves a structural path from
the raw reset ports to the reset logic of the registers. It cannot change a
register's input while ``scan_mode`` is low, and the entry that lists it is
taken on its reason and not verified by sign-off.

The power check passed: the workload run of the final netlist gave the
activity of enough pins, and sign-off notes that the SRAM and PLL power
rests on their stated figures, so power and drop are estimates.

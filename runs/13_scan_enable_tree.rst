Scan enable tree: slew at the slow corner
=========================================

1. Failure
----------

The first layout sign-off of placement, routing, clocks, slack and
electrical (on the routed layout of commit 2f2259a) failed electrical in
both modes::

    slew/func/SS    95 pins over; worst scan_enable_tree_1_34/A 0.4889 ns (at most 0.32)
    slew/func/TT    13 pins over; worst scan_enable_tree_1_34/A 0.3561 ns (at most 0.32)

Every pin over the limit was an input of the second level of the scan
enable tree. The tree was built by halving the sinks by location until each
group fitted 24 pins, one BUFx4 a group, level after level. The leaves are
dense, but the two buffers of the third level each drove 16 buffers spread
over half the die, about 600 um of wire. The flow's own count saw nothing,
because ``scan_en`` is constant in both modes, so the timer gives its tree
no slew, and the tree's nets were marked do-not-touch.

2. Fixes and what they showed
-----------------------------

================================================  ================================================================
Change                                            Result
================================================  ================================================================
Trunk levels of four sinks each on BUFx12f, down  tree of 1,365 buffers in 6 levels; but the layout kept only the
to one root buffer; do-not-touch mark removed     root: timing-driven global placement removes buffers on a net
                                                  that is constant in both modes. Sign-off then found 12 flop
                                                  ``SE`` pins at up to 340 ps behind the repair's own buffers.
Do-not-touch mark kept until the repair after     tree kept; sign-off found 36 flop ``SE`` pins at up to 406 ps,
global routing, repair of slew added there        behind leaves that drive 24 lane flops, because the repair also
                                                  sees no slew on a constant net
Case analysis of ``scan_en`` lifted in both       the repair resized the leaves it needed; every stage's count now
modes for that repair and for every slew count    covers the tree (0 pins over from the clock tree on)
================================================  ================================================================

The same sign-off run found three AHB inputs (``ahb_hwdata[4]``, ``[9]``,
``[16]``) without a port buffer: setup repair at placement had removed the
buffers that ``buffer_ports`` inserted. Setup repair now removes no buffer in
any stage, at no cost in slack at the slow corner.

3. Result
---------

A sign-off run of electrical on the rebuilt layout of commit 3002bab
passed (13 of 13 items once the stale open row was removed), and so did the
whole run of record ``16_signoff_130f28b``. The flow's count after
extraction reads 0 slew and 0 capacitance misses in both modes. The check
with the case analysis lifted covers the scan enable alone; ``scan_mode``
is also constant in both modes and stays under case analysis in the flow.

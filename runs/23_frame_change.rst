Throughput over the transform range and the frame change
========================================================

1. Runs and the stall
---------------------

The throughput had been shown at one rotated case (``rotated``, magnification
0.625 at +2 degrees), with about 5 core cycles to spare at each frame change.
The bench's AXI memory now takes a write-response latency, a pattern of
``m_axi_awready`` and ``m_axi_wready`` and a limit of bursts in flight, and
``make bench-sustained`` streams three back-to-back frames of 2,048-pixel rows
at magnification 0.70 and +2 and -2 degrees and at the smallest magnification
(0.1251). At 0.70 and +-2 degrees ``s_axis_tready`` dropped at every frame
change, even with an ideal slave.

========================  ======================  ======  ============  ==========
Run (3 frames)            Fabric                  Drops   Spare cycles  Mpixel/s
========================  ======================  ======  ============  ==========
+2 degrees, 80 rows       ideal                   60      -30           4,238
-2 degrees, 80 rows       ideal                   187     -125          4,234
+2 degrees, 2,048 rows    ideal                   158     -94           4,240
-2 degrees, 2,048 rows    ideal                   31      -30           4,240
========================  ======================  ======  ============  ==========

A trace showed the cause. At a frame's end every open band completes, so 15
to 18 tile columns hold two done slots, and the next frame's pass of row -1
finds them short. The drain frees a slot every 16 fabric cycles (31.8 core
cycles), the rate of the AXI data channel, and it already serves short
columns first. Row 1 waited for the whole pass, 522 (+2) and 617 (-2) cycles
after the settings switch, while row 0 takes 512.

2. Fix
------

Row 1 is now admitted beat by beat behind the settled prefix of the pass of
row -1 (specification, section 3.8; commit 475f403, merged in 8263005). The
proposal was reviewed first (design review, section 5), and its two serious
findings, a stale bound after a frame cut and a bound compared one beat late,
were fixed before the RTL was written.

3. Results
----------

===========================  ======================  ===================  ===================
Run                          Fabric                  Spare before         Spare after
===========================  ======================  ===================  ===================
+2 degrees, 80 rows          ideal                   -30                  +94
-2 degrees, 80 rows          ideal                   -125                 +95
+2 degrees, 2,048 rows       ideal                   -94                  +31
-2 degrees, 2,048 rows       ideal                   -30                  +186
+2 degrees                   latency 24, 11 of 12    not run              +53
-2 degrees                   latency 24, 11 of 12    not run              +25
smallest magnification       latency 24, 11 of 12    +455 (7 of 8)        +471
===========================  ======================  ===================  ===================

The fabric conditions under which no run stalls were then measured again,
each varied alone (interface document, section 3): at a frame change, write
responses within 24 fabric cycles, both ready signals high on 11 of 12 edges,
and 3, 4 or 6 bursts in flight at latencies of 8, 16 or 24 cycles. One step
past the ready limit (7 of 8 edges) the -2 degree run stalls 20 cycles at
row 2, whose wait for the pass of row 0 the fix leaves as it was; the target
checks that this run stalls.

4. What stays open
------------------

Rows narrower than 2,048 pixels leave the drain fewer cycles per row. With an
ideal slave at 0.70 and +-2 degrees, rows of 1,856 pixels and narrower still
stall: rows of 256 pixels by up to 106 cycles at a frame change and 28 within
a frame (4,070 and 4,147 Mpixel/s over three 40-row frames), rows of 512
pixels by up to 161. The cause was inferred from the row length and not traced
in a waveform. These runs stay in ``make bench-sustained`` as a listed miss in
``signoff/pending``. The bench checks that no lane write misses a slot and
that no beat of row 1 precedes its tile column's slot; both failed on scratch
copies of the RTL with the compare off by one column and with the margin
removed.

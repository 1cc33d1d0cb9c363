Hand-off order at a frame change
================================

1. Trace
--------

Release 1.1 stalled the input after a frame change in 6 of 116 sustained runs
(widths from 256 to 2,048 pixels in steps of 64, magnification 0.70, +2 and
-2 degrees, an ideal slave and the loaded set of latency 24 with both ready
signals on 11 of 12 edges). A trace of the hand-offs, releases, slot states,
short columns and ``s_axis_tready`` was taken of each (design review,
section 7). At 512 pixels and +2 degrees S is negative, so the sender took the
last done slot of its round, and the round meets the ending frame's store
columns last. The ending frame's last bands went first, although the two
frames shared no store column. An excerpt of the third frame, times in ns::

    20326.6  FSTART                              (ending frame's 15 done slots)
    20618.1  DONE  sc=25 slot=0 band=0           (tile column 1's top band)
    20637.9 .. 20766.2  MSG tag=0 sc=16..12      (ending frame first)
    20796.4 .. 20932.2  MSG tag=1 sc=35,32,34,31,28
    20953.0  SHORT sc 25                         (pass of row 4)
    20970.0  MSG  tag=1 sc=25 band=0
    21050.2  STALL row 6                         (32 ready drops, loaded)

At 1,792 pixels and -2 degrees both frames had 40 tile columns. 49 of the
80 slots were done at the switch, and by the stall in row 3 the new frame
held 67, so 36 of the old frame's tiles had to be written in 1,251 ns. The
drain wrote 37, lowest store column first, while the new frame needed the
slots in the order in which its image's top edge crosses each column's bands.

2. Fix
------

The sender ranks done slots in four classes: short columns (as before), due
columns, which a pass marks when a band needs a slot at the next pass and no
free slot is left, the open frame's store columns, and the rest
(specification, section 3.8). An end-of-frame message goes as soon as its
frame has no done slot left, and due marks are cleared at a frame's end and
at the switch (review findings J1 and J2). Tried on scratch copies and
dropped: the open frame's class alone, which left the 1,792-pixel stall at
21 cycles; due columns ranked with the short ones, which stalled 27 runs above
1,400 pixels; and a look-ahead of two rows, which left 57 spare cycles at
1,792 pixels against 149. The first form of the open frame's class used a
register and a subtract-and-compare per store column (about 1,100 cells); the
landed form compares the round's step and group index with one limit.

3. Results
----------

The fewest spare core cycles of each run (the lesser of the frame change and
the rows), with an ideal slave and with the loaded set, at +2 / -2 degrees.
Negative is a stall. The runs before used the RTL of release 1.1, those after
that of commit 45dfc2d, both with the bench of release 1.1.

=========  ========  ==================  ==================  ==================  ==================
``IN_W``   Grid      Before, ideal       After, ideal        Before, loaded      After, loaded
=========  ========  ==================  ==================  ==================  ==================
256        6 x 16    18 / 17             18 / 17             11 / 14             18 / 14
384        9 x 17    26 / 38             38 / 38             -47 / 38            38 / 38
448        10 x 17   51 / 51             51 / 51             -1 / 51             51 / 51
512        12 x 18   -4 / 62             62 / 62             -31 / 62            62 / 62
576        13 x 18   73 / 72             73 / 72             -9 / 72             73 / 72
1,024      23 x 21   28 / 154            154 / 154           15 / 154            154 / 154
1,280      28 x 22   93 / 188            201 / 199           59 / 126            201 / 199
1,536      34 x 24   91 / 128            246 / 244           67 / 103            218 / 241
1,792      40 x 26   127 / 95            216 / 191           35 / -13            147 / 149
2,048      40 x 27   191 / 221           342 / 307           174 / 180           301 / 259
=========  ========  ==================  ==================  ==================  ==================

All 116 runs keep spare cycles after the change, against 110 before. The
make target of release 1.2 adds 32 drawn widths and a combined fabric set,
and all 366 runs of frames of one size pass (verification document, section
3.2). Frames of changing size, which release 1.2 runs for the first time,
still stall: a 640-pixel frame behind a 2,048-pixel frame and the wide frame
after it, and every frame behind a 2-row frame. With the order of release
1.1 the same runs stalled too, mostly for longer (2-row case at 892 pixels and
-2 degrees: 3,068 ready drops before, 2,363 after). Their causes are given in
the interface document, section 3, and they stay a listed miss.

The design's bench, coverage (100% of lines and branches) and the mutant draw
(90.0% over all modules, 95.0% in control logic, with no new survivor) passed
on the RTL of commit 45dfc2d before the sign-off run.

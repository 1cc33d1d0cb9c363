Store columns and the row 2 rule
================================

1. Trace
--------

After record 23, rows narrower than 1,888 pixels still stalled the input at
every frame change at magnification 0.70 and +-2 degrees, even with an ideal
AXI slave. A trace of the tile hand-offs, the drain's jobs, the short columns
and ``s_axis_tready`` at 512 and 1,792 pixels showed the drain writing a tile
every 32 core cycles without a gap from the frame's end until each stall
ended. The next frame's first bands needed the two slots of each tile column
that the ending frame's last bands still held. A row of ``IN_W`` / 4 cycles
gives the drain fewer cycles before rows 1 and 2 need them. Above about 20
tile columns every stall was in row 2, which waited for the whole pass of
row 0, while row 1 kept 200 to 300 spare cycles. An excerpt at 1,792 pixels
and +2 degrees, in core cycles::

    72575 frame_end_apply
    72583 send col=2 slot=0 urgent=1 band=14     (drain busy from 72593 on)
    73105 pass_finish rows_allowed=0             (pass of row -1)
    73454 STALL                                  (row 2 offered)
    73456 pass_finish rows_allowed=1             (pass of row 0, 8 short columns)

2. Fix
------

A frame's tile column t now lies in store column (t + offset) mod 40, and
each frame's offset starts where the previous frame's ended, so consecutive
frames share store columns only when they have more than 40 tile columns
together, and then only the new frame's highest tile columns. The pass of
row 0 became a second ascending search, and row 2 is admitted beat by beat
behind its settled prefix, as row 1 is behind the pass of row -1. Each round
of the done-slot sender starts at the current frame's tile column 0 and
wraps. The changes were reviewed first (design review, section 6). Two other
layouts were tried on scratch copies and dropped, 2t + tag for frames of at
most 20 tile columns, and 39 - t for odd frames. The first alternating layout
(t + 40 - ``OUT_TCOLS`` for odd frames, commit da12e52) left stalls at 960 and
1,152 pixels with an ideal slave, and the amendment to the circular layout
without the sender's wrap (commit dc5c05d) left stalls at 320, 1,600 and
1,664 pixels.

3. Results
----------

The fewest spare core cycles over three frames of 80 rows each at 0.70, +2 and
-2 degrees, before the change at a frame change, after it over all rows, and
after it with the make target's loaded fabric (latency 24, both ready signals
on 11 of 12 edges). Negative is a stall. The runs before the change used the
bench of record 23, those after it the bench with the row 2 check.

=========  ========  ===================  ===================  ===================
``IN_W``   Grid      Before, ideal        After, ideal         After, loaded
=========  ========  ===================  ===================  ===================
256        6 x 16    -106 / -61           18 / 17              11 / 14
384        9 x 17    -181 / -97           26 / 38              -47 / 38
512        12 x 18   -161 / -125          -4 / 62              -31 / 62
768        17 x 19   -158 / -96           109 / 109            33 / 109
1,024      23 x 21   -125 / -31           28 / 154             15 / 154
1,280      28 x 22   -93 / -61            93 / 188             59 / 126
1,536      34 x 24   -60 / -2             91 / 128             67 / 103
1,792      40 x 26   -29 / -31            127 / 95             35 / -13
1,856      40 x 26   -7 / 31              139 / 139            104 / 67
2,048      40 x 27   94 / 95              191 / 221            174 / 180
=========  ========  ===================  ===================  ===================

Of the widths from 256 to 2,048 pixels in steps of 64, one run stalls with an
ideal slave (512 pixels at +2 degrees, 5 ready drops in row 6), against 28 of
58 before. With the loaded fabric, 5 of 58 runs stall, by up to 48 cycles.
The fabric limits of the interface document (section 3) were measured again
with 2,048-pixel rows: latency 36 at a frame change (was 24), ready on 3 of 4
edges (was 11 of 12), and at most 30 cycles of latency and 5 of 6 ready edges
for rows 3 and 4 after a frame change, which wait for the pass of row 1.

The sweeps above ran on the RTL of commit 137d47a. The RTL of the sign-off
(commit 04cc20d) differs from it only in the order of one declaration and in
the hand-off level gates, which are library cells of the same function
(record ``29_signoff_6871040``). Its routed block met setup with 26.5 ps at
SS, against 16.8 ps before the change, so the offset add ahead of the slot
lookup costs no margin that sign-off sees.

4. What stays open
------------------

The ideal-slave stall at 512 pixels and +2 degrees and the loaded-fabric
stalls at 384 to 576 pixels (+2 degrees) and 1,792 pixels (-2 degrees) stay
as a listed miss of ``make bench-sustained``. Their cause was read from the
trace at 512 pixels: the drain is still writing the ending frame's last bands
when the new frame's top bands, which hold few pixels, complete within its
first rows, and a tile column whose two slots hold a done and a filling band
waits for the next. Frames of at most 20 tile columns leave store columns
unused that could hold a third slot, which was not tried. The fabric limits
were measured with 2,048-pixel rows after a reset only, so a 40-column frame
behind a narrower one (offset other than 0) was not timed, nor were two
narrow frames with a 2-row frame between them (design review, H3 and H4).

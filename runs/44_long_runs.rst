Long runs of frames of one size
===============================

1. Cause
--------

The fabric conditions of the interface document were measured in runs of three frames, or five of 2,048 pixels,
from an empty tile store. Over a long run the drain must also write each frame's output grid within the frame's
input time, on average, and the short runs never tested that. Every 32 x 4 tile is 16 beats on the W channel, so
the W channel must take a beat on a share S of the 1,876 ps fabric edges::

    S = 16 x OUT_TCOLS x OUT_BANDS x 1,876 ps / (IN_H x IN_W / 4 x T_core)

with ``T_core`` 943.4 ps at 1.06 GHz and 833.3 ps at 1.2 GHz. The tile counts below come from the bench's
``fit_grid`` for the frames of the sustained runs (magnification 0.70, +-2 degrees), and match the grids that the
runs print.

=============  ==========  ==========  ==========  ==============  ==============  ==============  ==============
Frame          Grid,       Tiles       Drain       Input,          S,              Input,          S,
(pixels x      tiles                               1.06 GHz        1.06 GHz        1.2 GHz         1.2 GHz
rows)
=============  ==========  ==========  ==========  ==============  ==============  ==============  ==============
2,048 x 80     40 x 27     1,080       32.4 us     38.6 us         83.9%           34.1 us         95.0%
1,792 x 80     40 x 26     1,040       31.2 us     33.8 us         92.3%           29.9 us         104.5%
2,048 x 160    40 x 41     1,640       49.2 us     77.3 us         63.7%           68.3 us         72.1%
1,792 x 160    40 x 40     1,600       48.0 us     67.6 us         71.0%           59.7 us         80.4%
2,048 x 320    40 x 69     2,760       82.8 us     154.6 us        53.6%           136.5 us        60.7%
=============  ==========  ==========  ==========  ==============  ==============  ==============  ==============

Over the 61 widths of the width set at 80 rows, S is highest at 1,792 pixels, whose grid is 40 tile columns wide
without clipping. At 1.2 GHz eight of those widths, from 1,600 to 1,860 pixels, need more than 100%. By the formula
every width needs 100% or less from 69 rows at 1.06 GHz and from 87 rows at 1.2 GHz.

The fabric's own rate r is the smaller of the ``m_axi_wready`` share and 4B / (L + 3) beats a cycle, for B bursts
in flight at latency L. Twelve 2,048 x 80 frames at the short-run set of the 1.06 GHz block (latency 27, 6 bursts)
stalled at the same edge as with ``m_axi_wready`` on 4 of 5 edges alone, which sets the 3 of the bound. Where r is
under S, the drain falls behind by 16 x tiles - r x (input time / 1,876 ps) beats in every frame. A run of 50 frames
at 5 of 6 edges alone, 115 beats behind a frame, stalled from the 36th frame, so the input stalls at about 4,000
beats behind. The table below compares the first stalled frame with the first frame that starts 4,000 beats behind.
It is one frame late in most runs. The formula's threshold holds at both grades: at 1.06 GHz 5 of 6 edges stalls
and 6 of 7 holds, and at 1.2 GHz the loaded set's 11 of 12 stalls and 19 of 20 alone holds.

=============================================  ========  =======  ===========  ==========  ==============
Run, 12 frames unless given                    Grade     r        Behind a     Predicted   First stalled,
                                                                  frame                    +2 / -2 deg
=============================================  ========  =======  ===========  ==========  ==============
2,048 x 80, wready 5 of 6 alone, 50 frames     1.06 GHz  83.3%    115 beats    36 (fit)    36 / not run
2,048 x 80, wready 4 of 5 alone                1.06 GHz  80.0%    802 beats    6           7 / not run
2,048 x 80, short-run set                      1.06 GHz  80.0%    802 beats    6           7 / 8
1,792 x 80, latency 24, 11 of 12, 6 bursts     1.06 GHz  88.9%    619 beats    8           9 / 8
2,048 x 80, latency 24, both ready 11 of 12    1.2 GHz   91.7%    602 beats    8           8 / not run
2,048 x 80, the grade's short-run set          1.2 GHz   88.9%    1,108 beats  5           6 / 7
1,792 x 80, ideal slave                        1.2 GHz   100%     720 beats    7           8 / 8
1,792 x 80, long-run set                       1.2 GHz   95.8%    1,384 beats  4           5 / 5
=============================================  ========  =======  ===========  ==========  ==============

One run did not follow the bound. At 1.2 GHz, 2,048 x 80 frames with ``m_axi_wready`` on 23 of 24 edges and latency
24 stalled from the eleventh frame with no limit on bursts, and kept spare cycles with latency 0 or 20.

2. Long-run set
---------------

Sets were tried on twelve 2,048 x 80 frames, then on 1,792 x 80 frames at 1.06 GHz, with single jobs in folders of
their own under ``build/gdc/checks`` and ``build/gdc_1200/checks``. Latency 24 with ``m_axi_wready`` on 11 of 12
edges and 6 bursts held 2,048-pixel frames at 1.06 GHz (258 / 312) but stalled at 1,792 pixels, and at 1.2 GHz
every set with latency 24 and 6 bursts stalled, even with ``m_axi_wready`` on every edge. Latency 20,
``m_axi_awready`` on 1 of 3 edges, ``m_axi_wready`` on 23 of 24 and 6 bursts in flight held both grades. It lies
within the short-run conditions of the 1.06 GHz block. At both grades it kept spare cycles in the 122 runs of the
width set and both runs of five 2,048-pixel frames, with the fewest 29 / 17 at 1.06 GHz and 29 / 16 at 1.2 GHz, and
in runs of 40 frames at 2,048 pixels and +-2 degrees with the same figures as in twelve. The same sweep at the
grade's short-run set gave 11 / 6 and with an ideal slave 29 / 9, as in record 40.

The sustained make targets now run twelve frames of each size at +2 and -2 degrees at the long-run set
(``LONG_FABRIC``, ``LONG_SIZES``), and twelve-frame runs that must stall (``LONG_PAST``). The block and ECO 1 run
2,048 x 80, 1,792 x 80, 2,048 x 160 and 2,048 x 320 at the long-run set and 2,048 x 80 at the combined set. The
grade runs 1,792 x 160 in place of 1,792 x 80 (``GRADE_LONG_SIZES``), and also 1,792 x 80 with an ideal slave
(``GRADE_LONG_PAST``). The new jobs were run through the targets with the width lists emptied::

    make bench-sustained SWEEP_WIDTHS= WIDE_AFTER= SHORT_BETWEEN= WAIT_WIDE_AFTER= WAIT_SHORT_BETWEEN= \
      SUSTAINED_JOBS=6 CHECKS=build/gdc/checks/longrun_make
    make eco-bench-sustained <same lists> ECO_CHECKS=build/gdc_eco1/checks/longrun_make
    make grade-bench-sustained <same lists> GRADE_CHECKS=build/gdc_1200/checks/longrun_make

Each exited 0 with its 20 or 22 jobs in 138 to 143 seconds. ECO 1's logs of the long runs match the block's byte for
byte. Some lines::

    sustained_minus2.long_2048.80: throughput_mpix_s 4240 ready_drops 0 ... frame_change_spare_cycles 282 row_spare_cycles 339
    sustained_plus2.long_1792.80: throughput_mpix_s 4240 ready_drops 0 ... frame_change_spare_cycles 172 row_spare_cycles 240
    sustained_plus2.long_2048.80.combined: throughput_mpix_s 4152 ready_drops 10467 ... row_spare_cycles -2033
    note: s_axis_tready dropped on 10467 cycles in 6 runs, first at 235269.035 ns in frame 7 row 5

and at 1.2 GHz::

    sustained_minus2.long_2048.80: throughput_mpix_s 4800 ready_drops 0 ... frame_change_spare_cycles 199 row_spare_cycles 259
    sustained_plus2.long_1792.160: throughput_mpix_s 4800 ready_drops 0 ... frame_change_spare_cycles 85 row_spare_cycles 102
    sustained_minus2.long_1792.80.ideal: throughput_mpix_s 4711 ready_drops 8086 ... row_spare_cycles -1779
    note: s_axis_tready dropped on 8086 cycles in 5 runs, first at 212240.050 ns in frame 8 row 6

One twelve-frame run takes 24 to 37 seconds at 80 rows, 50 to 60 seconds at 160 rows and 83 to 104 seconds at 320
rows on one thread. The new jobs add about 8 minutes of simulation to the block's target and 9 to the grade's,
about one minute of each target's run at 8 jobs.

3. Before and after
-------------------

The figures are the fewest spare core cycles at a frame change and within frames over both angles, or the first
stalled frame and the ready drops of the worse angle.

=============================================  ==============================  ==============================
Runs                                           Before (record 40)              After
=============================================  ==============================  ==============================
2,048 x 80, 12 frames, 1.06 GHz                stall from frame 7, 10,467      282 / 312
2,048 x 80, 12 frames, 1.2 GHz                 stall from frame 6, 18,267      199 / 259
1,792 x 80, 12 frames, 1.06 GHz                not run                         170 / 240
2,048 x 160 and 2,048 x 320, 12 frames         not run                         288 / 312 and 218 / 293
Width set and five-frame runs, 1.06 GHz        1 / 3, short-run set            29 / 17, long-run set
Width set and five-frame runs, 1.2 GHz         11 / 6, the grade's set         29 / 16, long-run set
Twelve-frame jobs in the targets               none                            10, and 12 for the grade
Jobs of ``make bench-sustained``               1,072                           1,082, and 1,084 for the grade
=============================================  ==============================  ==============================

The figures at 160 and 320 rows are those of 1.06 GHz and 1.2 GHz in turn. The existing 1,072 jobs are unchanged,
line for line, and their listed misses stay.

4. Not checked
--------------

The full targets were not run again; their other jobs were not changed. The long-run set was measured as a set, and
its interior was sampled at the points above, not swept. No frame taller than 320 rows, no magnification other than
0.70 and no idle cycles between frames were run in a long stream, and at 1.06 GHz 1,792 x 160 was not run. The
reserve of about 4,000 beats and the 3 of the bound on bursts are fits to the runs above, and the stall at latency 24
with 23 of 24 edges was not traced. The row counts at which every width fits are from the formula alone. The runs
simulate the RTL, not a netlist.

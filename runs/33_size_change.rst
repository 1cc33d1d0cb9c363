Frames of changing size
=======================

1. Runs before
--------------

Release 1.2 ran frames of changing size at three widths of each order
(record 30). Scratch runs of the same make target, with its width lists set
to all 29 widths from 256 to 2,048 pixels in steps of 64, showed the input
stalling back to back at far more of them: 283 of 348 runs, among them every
``short_between_narrow`` run, with an ideal slave too. In the run of section
3, around a 2-row frame of 2,048 pixels at the interface limits, the input
stalled on 33,759 edges (3,338 Mpixel/s against 4,240).

2. A fixed gap
--------------

The bench's stream source was given a number of idle cycles ahead of each
frame whose width or height differs from the frame before
(``+size_change_gap``, commit 5ba20e2). Scratch runs of the 36 runs of the
three widths of record 30, then of both orders at all 29 widths with an
ideal slave and at the interface limits (232 runs), gave the following.

==========  ===============================  ==============================================
Gap         Runs                             Stalled
==========  ===============================  ==============================================
1,000       36, widths of record 30          5: 640 pixels loaded and at the limits,
                                             892 pixels at the limits
2,000       36                               1: 640 pixels, +2 degrees, at the limits
                                             (2,098 ready drops)
2,500       3, 640 pixels, +2 degrees        1: at the limits (108 ready drops)
3,000       3                                0
4,000       36                               0
4,000       232, all widths, ideal and       34: ``short_between_narrow`` from 1,344
            limits                           pixels up (from 1,792 with an ideal slave),
                                             and 256 pixels ``wide_after_narrow`` at
                                             the limits (16 ready drops)
==========  ===============================  ==============================================

A gap that the source can count alone is therefore not one figure. The
drain must first write the tiles of the frames before, and a 2-row frame of
2,048 pixels still has an output grid of 40 x 14 tiles, which takes the drain
about 17,800 core cycles at its full rate against 1,024 cycles of input.

3. The hold
-----------

The rule that the interface document now states (section 3) is that the
source holds a frame of another size until ``FRAME_COUNT`` shows every
earlier frame done. The sustained test does this with
``+size_change_wait=1`` (commit 19edea5), reading ``FRAME_COUNT`` over the
AHB port as software would. The held frame then starts on an empty tile
store, as the first frame after a reset does.

``make bench-sustained SUSTAINED_JOBS=12`` at commit c00e2bc ran all 1,072
runs of the target in 11 minutes. Every run passed except the 283 back-to-back
runs of changing size, which stay a listed miss (``signoff/pending``). An
excerpt of its summary::

    sustained_plus2.short_between_2048.combined: throughput_mpix_s 3338 ready_drops 33759 ... BENCH FAIL
    sustained_plus2.short_between_2048.combined.wait: throughput_mpix_s 4240 ready_drops 0
        size_change_wait_cycles 22465 frame_change_spare_cycles 484 row_spare_cycles 355
    sustained_plus2.wide_after_256.combined: throughput_mpix_s 3786 ready_drops 15951 ... BENCH FAIL
    sustained_plus2.wide_after_256.combined.wait: throughput_mpix_s 4240 ready_drops 0
        size_change_wait_cycles 12553 frame_change_spare_cycles 36 row_spare_cycles 18

The fewest spare cycles of the 58 runs of each order and fabric set, at a
frame change and within frames, before and after the hold:

========================  ==========  ======================  ==================  ==============
Frames                    Fabric      Back to back            Held                Longest hold
========================  ==========  ======================  ==================  ==============
``wide_after_narrow``     ideal       -132 / -4,535 (26)      34 / 17             10,018
``wide_after_narrow``     loaded      -154 / -5,881 (30)      34 / 17             11,134
``wide_after_narrow``     limits      -182 / -7,711 (53)      34 / 17             12,553
``short_between_narrow``  ideal       -576 / -11,111 (58)     34 / 17             17,902
``short_between_narrow``  loaded      -1,337 / -15,137 (58)   34 / 17             19,727
``short_between_narrow``  limits      -6,393 / -18,753 (58)   34 / 17             22,465
========================  ==========  ======================  ==================  ==============

The number in parentheses is the count of the 58 runs that stalled. The
held runs' fewest spare cycles are those of a first frame of 256 pixels.
The other 376 runs of the target (frames of one size, the limit and bound
runs and the runs one step past the fabric set) gave again the figures that
the verification document, section 3.2, lists for release 1.2.

4. Not checked
--------------

The held runs measure the hold by polling ``FRAME_COUNT`` every 48 fabric
cycles, so the longest hold is coarse by about 95 core cycles. No run has a
frame of the same size right behind a held frame in the make target. The
back-to-back stalls of the wider ``short_between_narrow`` frames were not
traced slot by slot. The hold costs the source up to 22,465 core cycles at
each change of size, which the throughput figure, counted over the time that
the source offers data, does not show. The RTL did not change.

Sustained runs of the 1.2 GHz grade
===================================

1. Run at the fabric set of the 1.06 GHz block
----------------------------------------------

The grade runs the core at 1.2 GHz against the 533 MHz fabric clock of the 1.06 GHz block, so it fills tiles 13%
faster for the same drain. ``make grade-bench-sustained SUSTAINED_JOBS=6`` ran the 1,072 runs of the sustained
target on the grade's copy, whose RTL, benches and patches have not changed since commit baff0b9. A layout build of the
grade moved its build folder aside while the target ran, and the logs of the last 200 runs were lost. Those 200
were run again from the same job list with the same command line, and the job list matches that of record 33 line
for line. The target failed on 341 runs::

    sustained_minus2.1792.combined: throughput_mpix_s 4749 ready_drops 1155 ... row_spare_cycles -953 BENCH FAIL
    sustained_minus2.1856.combined: throughput_mpix_s 4795 ready_drops 111 ... frame_change_spare_cycles -101 BENCH FAIL
    sustained_plus2.wide_after_2048.combined.wait: throughput_mpix_s 4525 ready_drops 12426 ... BENCH FAIL
    sustained_plus2.332.loaded: throughput_mpix_s 4799 ready_drops 6 ... row_spare_cycles -5 BENCH FAIL

With the combined set of the interface document, 21 of the 122 runs of the width set stalled, between 1,536 and
1,920 pixels and at 256, 260 and 332 pixels, and so did both runs of five 2,048-pixel frames, which hold one size.
Those frames stalled from the fourth frame on, by 12,426 edges, because the share of ``m_axi_wready`` bounds the
drain's rate. At +2 degrees they still stalled with that share at 7 of 8 edges and every other condition ideal,
and kept spare cycles at 11 of 12. Every run that did not stall took 4,800 Mpixel/s.

2. The grade's fabric set
-------------------------

The set was found as that of the 1.06 GHz block: a set at which all 122 runs of the width set keep spare cycles,
and at which one step past in any one condition stalls the run with the fewest. With ``m_axi_wready`` at 11 of 12
edges and the address share and bursts of the 1.06 GHz block, latency 27 still stalled 25 of the 32 tightest
runs, and latency 24 kept all 122 and the five-frame runs. The four runs one step past it stall at 1,856 pixels and
-2 degrees, the run with the fewest spare cycles at a frame change, as at 1.06 GHz. The target was then run again
with the set and the steps in place, with the grade's checks in a folder of their own::

    make grade-bench-sustained SUSTAINED_JOBS=6 GRADE_CHECKS=<folder> \
      COMBINED_FABRIC="+axi_b_latency=24 +axi_aw_period=3 +axi_aw_high=1 +axi_w_period=12 +axi_w_high=11 \
        +axi_outstanding=6" \
      PAST_LATENCY="sustained_minus2 +in_w=1856 +axi_b_latency=25" \
      PAST_AW="sustained_minus2 +in_w=1856 +axi_aw_period=4 +axi_aw_high=1" \
      PAST_W="sustained_minus2 +in_w=1856 +axi_w_period=8 +axi_w_high=7" \
      PAST_OUTSTANDING="sustained_minus2 +in_w=1856 +axi_outstanding=5"

It took 20 minutes and failed on 315 runs, the 314 back-to-back runs of changing size and 332 pixels at +2 degrees
with the loaded set. The 714 runs that do not use the combined set gave the same figures as in the first run. The
main figures of both runs are listed below against those of the frozen RTL at 1.06 GHz.

==============================================  ======================  ======================  ======================
Runs                                            1.06 GHz, frozen RTL    1.2 GHz, set of the     1.2 GHz, grade's set
                                                (record 33)             1.06 GHz block
==============================================  ======================  ======================  ======================
Frames of one size, 369 runs                    369 pass                347 pass                368 pass
Fewest spare, ideal slave (change / row)        29 / 17                 29 / 9                  29 / 9
Fewest spare, loaded set                        29 / 14                 1 / -5                  1 / -5
Fewest spare, combined set                      1 / 3                   -101 / -953             11 / 6
Five 2,048-pixel frames, combined set           pass, 163 / 189         stall, 12,426 drops     pass, 115 / 128
``sustained_minus2.limit``                      4,142, 2,919 drops      4,297, 14,383 drops     4,297, 14,383 drops
Both ``bound`` runs                             1,858 and 1,859         1,859 and 1,860         1,859 and 1,860
Latency one step past, 1,856 pixels             -12 / 55                -112 / -16              -18 / 44
``m_axi_awready`` one step past                 -44 / 19                -134 / -2,450           -32 / 33
``m_axi_wready`` one step past                  -60 / 24                -123 / -2,450           -18 / 44
One burst fewer in flight                       -134 / -1,948           -134 / -11,957          -133 / -3,370
Runs failed                                     283 of 1,072            341 of 1,072            315 of 1,072
==============================================  ======================  ======================  ======================

Throughputs are in Mpixel/s. The steps past the 1.06 GHz block's set are latency 28, ``m_axi_awready`` on 1 of 4
edges and ``m_axi_wready`` on 3 of 4, and past the grade's set latency 25, 1 of 4 and 7 of 8.

3. Inside the grade's set
-------------------------

At 1.2 GHz the input keeps 9 spare cycles within frames at 256 pixels and -2 degrees with an ideal slave, against
17 at 1.06 GHz, and a fabric that is better than the grade's set in one condition can still stall it. The make
target's loaded set does so at 332 pixels and +2 degrees, by 6 edges in row 8 of the second frame. Sweeps of the
width set and of its 24 tightest runs found the stalls below. At 1.06 GHz the loaded set and ``m_axi_wready`` on
11 of 12 or on 15 of 16 edges alone kept spare cycles at all 61 widths.

=====================================================  ==================  ===========  =======================
Fabric at 1.2 GHz                                      Run                 Ready drops  Fewest spare
=====================================================  ==================  ===========  =======================
The grade's set with latency 0, 8, 12 or 16            -2 deg, 1,856 px    20           -19 at a frame change
``m_axi_wready`` on 11 of 12 edges alone               -2 deg, 1,856 px    20           -19 at a frame change
``m_axi_wready`` on 15 of 16 edges alone               -2 deg, 256 px      13           -12 within frames
The grade's set with 7 bursts in flight or no limit    +2 deg, 332 px      6            -5 within frames
The grade's set with ``m_axi_awready`` on every edge   +2 deg, 332 px      6            -5 within frames
The loaded set                                         +2 deg, 332 px      6            -5 within frames
=====================================================  ==================  ===========  =======================

The grade's set with latency 20, and the grade's set with ``m_axi_wready`` on every edge, kept spare cycles at all
61 widths. The interface document therefore states the grade's set as the set that was run, not as a range.

Twelve frames of 2,048 x 80 pixels at +-2 degrees were run to see whether the drain keeps up over a long stream.
Such a frame has 1,080 tiles, which the drain writes in 32.4 us at one tile per 16 fabric cycles, against 38.6 us of
input at 1.06 GHz and 34.1 us at 1.2 GHz.

=============================  ===========================  ===========================
Fabric                         1.06 GHz, frozen RTL         1.2 GHz
=============================  ===========================  ===========================
ideal                          not run                      pass, 229 / 306
loaded                         pass, 259 / 311              stall from frame 8, 7,417
combined, 1.06 GHz block       stall from frame 7, 10,467   not run
the grade's set                not run                      stall from frame 6, 18,267
=============================  ===========================  ===========================

The figures are the fewest spare cycles or the first frame that stalls and the ready drops of the worse angle.

4. Frames of changing size
--------------------------

The back-to-back runs stall at more widths and for longer at 1.2 GHz, and held runs keep spare cycles, as at
1.06 GHz. The figures below are those of the run with the grade's set, with the stalled runs of 58 in parentheses.

========================  ==========  ======================  ======================  ==============  ==============
Frames                    Fabric      Back to back, 1.06 GHz  Back to back, 1.2 GHz   Held, 1.2 GHz   Longest hold
========================  ==========  ======================  ======================  ==============  ==============
``wide_after_narrow``     ideal       -132 / -4,535 (26)      -166 / -6,190 (34)      34 / 17         11,288
``wide_after_narrow``     loaded      -154 / -5,881 (30)      -182 / -7,712 (51)      34 / 17         12,550
``wide_after_narrow``     limits      -182 / -7,711 (53)      -187 / -8,018 (55)      34 / 17         12,780
``short_between_narrow``  ideal       -576 / -11,111 (58)     -2,513 / -16,475 (58)   34 / 17         20,286
``short_between_narrow``  loaded      -1,337 / -15,137 (58)   -6,097 / -18,703 (58)   34 / 17         22,353
``short_between_narrow``  limits      -6,393 / -18,753 (58)   -7,161 / -19,142 (58)   34 / 17         22,927
========================  ==========  ======================  ======================  ==============  ==============

The limits are each grade's own set. ``wide_after_narrow`` stalls with an ideal slave at every width up to 1,344
pixels (1,024 at 1.06 GHz) and at the limits up to 1,984 (1,920). The lowest back-to-back throughput is 3,638
Mpixel/s (``short_between_1792`` at -2 degrees), against 3,245. The longest hold, 22,927 core cycles, is 19.1 us.

5. Not checked
--------------

The runs simulate the grade's RTL, not its netlist or layout. The interior of the grade's set was sampled at the
points above and not swept, and the interior of the 1.06 GHz block's set only at the two ready shares named in
section 3. Long streams were run at 2,048 pixels only, and no taller frame was run in a long stream. The stalls
inside the grade's set were not traced. The interface document's section 2 and the verification document still
state one set for both grades.

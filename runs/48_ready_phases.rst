Sustained runs at every phase of the ready patterns
===================================================

1. Runs
-------

The sustained runs behind the short-run fabric conditions of the interface document (section 3) hold each ready
pattern at one phase against the frames: ``m_axi_awready`` high on the first 1 of every 3 fabric edges and
``m_axi_wready`` on the first k of every n, both counted from the memory model's first edge. An interconnect's
pattern can have any phase against the frames. ``tests/sustained_tb.sv`` now takes ``+axi_phase=N``, which adds N
to the memory model's edge count before the first fabric edge, so both patterns move N edges together against the
frames while the response latency stays. A run without it is unchanged: three runs gave logs equal to those of the
earlier test file but for a note of the longest drop, which is printed only when the input stalls.

The runs were three frames of one size at each of the 61 widths of the width set, at +2 and -2 degrees, with the
combined set of each grade, at every phase of its patterns: 6 at 1.06 GHz (latency 27, ``m_axi_awready`` on 1 of 3,
``m_axi_wready`` on 5 of 6, 6 bursts) and 12 at 1.2 GHz (latency 24, 1 of 3, 11 of 12, 6 bursts). They were made
on the sources of commit 34682f0 with this test file, by a script that ran the simulator command of ``make
bench-sustained`` 6 at a time, on ECO 1's copy (732 runs) and on the grade's copy with the repairs (1,464 runs).
The widths that stall were run again on the frozen RTL, on the derivative's copy and on the grade without the
repairs. ``make bench-phases``, ``make compact-bench-phases`` and ``make grade-bench-phases`` now make the same runs
(``make compact-bench-phases`` gave 3 stalls in 732 runs, the three of ECO 1's copy). The
case that raised the question puts the image at the grid's corner, which the frozen bench cannot place: those runs
used a copy of the bench with an offset setting, which the repository does not hold, so their figures below are
not reproduced by make.

2. Results
----------

The runs that stalled are listed below. A phase reads as the ready drops and the longest drop in core cycles.

=================================  ============  ==============================================  =====================
Runs                               Grade         Phases that stall                               Throughput
=================================  ============  ==============================================  =====================
1,856 pixels, -2 degrees           1.06 GHz      2 of 6 (p3, p4: 1 drop each)                    4,240 Mpixel/s
1,860 pixels, -2 degrees           1.06 GHz      1 of 6 (p4: 1)                                  4,240 Mpixel/s
Every other width and transform    1.06 GHz      none of 726 runs                                4,240 Mpixel/s
1,856 pixels, -2 degrees           1.2 GHz       5 of 12 (p1, p3, p9: 1; p5: 8; p7: 30)          4,799 to 4,800
1,860 pixels, -2 degrees           1.2 GHz       2 of 12 (p1: 1; p7: 30)                         4,799 to 4,800
Every other width and transform    1.2 GHz       none of 1,440 runs                              4,800 Mpixel/s
256 x 80 at the grid's corner,     1.06 GHz      6 of 6 (2 to 8 drops, longest 8)                4,238 to 4,239
+2 degrees, bench copy
1,728 at the grid's corner,        1.06 GHz      3 of 6 (up to 20); 5 of 6 at latency 26         4,239 to 4,240
-2 degrees, bench copy                           (up to 43)
1,728 at the grid's corner,        1.2 GHz       12 of 12 (10 to 85 drops, longest 57)           4,796 to 4,800
-2 degrees, bench copy
1,796 at the grid's corner,        1.2 GHz       4 of 12 (up to 8)                               4,800 Mpixel/s
-2 degrees, bench copy
=================================  ============  ==============================================  =====================

Every stall falls in frame 3, at row 2 (the frame change) for the test's own placements and at rows 2 to 7 at the
corner. The runs of 260 and 320 pixels at the corner kept spare cycles at 1.06 GHz at latencies 26 and 27, and so
did five 2,048-pixel frames at every phase of both grades. At 1.2 GHz the 260-pixel corner run kept spare cycles
at every phase with seed 1 and stalled at 2 of 12 with seed 3 (9 drops): the seed moves the fabric clock's start by
a fraction of a cycle, so the integer phase does not cover every alignment, and at 1,856 pixels seeds 4 to 8 gave 7
stalling phases of 12. The frozen RTL, the repaired copy and the grade without the repairs gave the same figures as
ECO 1's copy and the grade in every run that was repeated (36, 42, 72 and 144 runs).

3. Outcome
----------

The claim that the input never stalls within the short-run conditions holds only at the phase of the earlier runs.
It is listed as a miss (``signoff/pending``, rows ``bench-phases`` and ``grade-bench-phases``) with the figures
above, and the interface document (section 3) and the integration notes (section 6) say that the conditions do not
hold at every phase. No RTL change was made for it. The stalls are short and lose no data: at most 8 core cycles in
three frames at 1.06 GHz in the reproducible runs (1 cycle) and 85 at 1.2 GHz at the corner, and the throughput
stays at 4,238 Mpixel/s or more. Not run: the whole width set at latency 26, the sets of changing size and the
long runs at other phases, other seeds beyond those above, and any netlist.

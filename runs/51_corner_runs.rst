Sustained runs with the image at the grid's corner
==================================================

1. Runs
-------

Run record ``48_ready_phases`` listed the stalls of runs of three frames of one size within the short-run fabric
conditions of the interface document (section 3) at other phases of the ready patterns. Its figures for the image
at the output grid's corner came from a copy of the bench that the repository did not hold, at seeds 1 to 8 only.
``tests/sustained_tb.sv`` now takes ``+offset_u`` and ``+offset_v`` (pixels), which put every frame's image at those
offsets. The test then sends the frames itself, in the steps of the bench's sustained run, with one transform for
all frames and each frame at its own destination, checks every frame pixel by pixel and prints the committed
registers of the first set. A run without the two plusargs is unchanged: the 732 runs of ``make bench-phases`` on
the derivative's copy gave logs equal byte for byte to those of the earlier test file, and 150 runs of the earlier
job list gave the figures of the bench copy's logs.

``make bench-corners`` runs each case, given as angle.width.latency, at every phase of the ready patterns and at
the seeds of ``CORNER_SEEDS``. A seed moves the fabric clock's start by 0.0173 ns a step (97 starts, seed modulo
97), which the earlier runs covered over 0.12 ns only. ``make grade-bench-corners`` and ``make
compact-bench-corners`` run the same on the grade's and the derivative's copies. A run fails the target only if it
ends without a verdict or with an error other than the stall. The target failed as it must on a run cut by the
watchdog, a run without its test file, a stalling run with ``m_axi_wdata`` bit 0 inverted in a scratch copy of the
RTL, an unknown angle and an empty case list.

The 256 x 80 case printed the registers below, with the image touching the grid's corner::

    note: 3 frames of 256x80 at magnification 0.7000 and 2.0 degrees, 6x16 tile grid
    note: set 0 A 45847 B -1601 C 126479 D 1601 E 45847 F 0 P 93566 Q 3267 R -180574 S -3267 T 93566 W 6306
          OUT_TCOLS 6 OUT_BANDS 16 DST_STRIDE 384 DST_BASE 10000000

The figures below were made with these commands, the 1.06 GHz runs on the ``gdc`` level's copy, 5 simulations at
a time beside sign-off runs::

    make bench-corners CORNER_SEEDS="$(seq 1 97)"
    make grade-bench-corners CORNER_SEEDS="$(seq 1 97)" GRADE_CORNER_CASES=minus2.1728.24
    make grade-bench-corners CORNER_SEEDS="$(seq 1 8) $(seq 9 2 47)" GRADE_CORNER_CASES="minus2.1796.24 plus2.260.24"

The grade's 1,728-pixel runs at seeds 1 to 8 and the odd seeds to 47 were made first on a copy of the grade's
sources with the same test file, and those at the other seeds by the second command with the remaining seeds. By
default the targets take seeds 1, 15, 28 and 42.

2. Results
----------

The 1.06 GHz runs below were made on the ``gdc`` level's copy with ``make bench-corners`` at every phase and all 97
seeds (2,328 runs). The 1.2 GHz runs were made on the grade's copy with ``make grade-bench-corners`` at every phase,
at the seeds given. A run's longest drop is the longest stretch of core cycles with ``s_axis_tready`` low, and its
drop cycles are all such cycles of the run of three frames.

=====================================  ========  ==================  ===================  =========  ===========  ===========
Case                                   Grade     Seeds               Runs that stall      Longest    Drop cycles  Mpixel/s
=====================================  ========  ==================  ===================  =========  ===========  ===========
1,728 pixels, -2 degrees, latency 27   1.06 GHz  1 to 97             260 of 582           44         50           4,238 to 4,240
1,728 pixels, -2 degrees, latency 26   1.06 GHz  1 to 97             541 of 582           44         44           4,238 to 4,240
256 x 80, +2 degrees, latency 27       1.06 GHz  1 to 97             518 of 582           8          8            4,238 to 4,240
256 x 80, +2 degrees, latency 26       1.06 GHz  1 to 97             291 of 582           8          8            4,238 to 4,240
1,728 pixels, -2 degrees, latency 24   1.2 GHz   1 to 97             1,164 of 1,164       57         85           4,796 to 4,800
1,796 pixels, -2 degrees, latency 24   1.2 GHz   1 to 8, odd to 47   107 of 288           8          8            4,800
260 x 80, +2 degrees, latency 24       1.2 GHz   1 to 8, odd to 47   26 of 288            9          9            4,797 to 4,800
=====================================  ========  ==================  ===================  =========  ===========  ===========

At latency 27 the longest drop of the 1,728-pixel runs depends on the fabric clock's start: 20 cycles at seeds 1 to 7,
as record 48 found, 2 cycles at seeds 9 to 17 and 43 to 44 cycles at seeds 19 to 35, where the clock starts 0.43 to
0.71 ns in. The 1,728-pixel runs stall in frame 2 as well as in frame 3, at row 3, the 256 and 260-pixel runs at row
7. Each run with drops had one to three drops and lost no data: every frame was counted done and matched the model.
The 61 widths of the width set at the corner, at +2 and -2 degrees and every phase, stalled only in the cases above
(1.06 GHz at latency 27 with seeds 1 and 28 and at latency 26 with seed 1, 1.2 GHz with seed 1), and none for
longer.

3. Outcome
----------

The stalls within the short-run conditions are longer than record 48 listed: 44 core cycles at a stretch and 50 in
a run of three frames at 1.06 GHz, against 20, and 57 and 85 at 1.2 GHz, as listed. The README, the interface
document (section 3), the integration notes (section 6) and ``signoff/pending`` give these figures, with the cases
that stall. The phases and fabric clock starts that were run do not bound the stall: a start between two seeds, a
latency below the set's or another width, height or offset can give more. No RTL change was made for it.

Not run: 256 x 80 over other offsets than the grid's corner, the grade's width set at other seeds or latencies, the
sets of changing size and the long runs at the corner, ``sustained_small`` at the corner, and any netlist.

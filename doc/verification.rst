==========================
Hallstatt-GDC Verification
==========================

1 Testbench
===========

The testbench ``gdc_tb`` is self-checking and is written from the specification and the interface document, not
from the RTL. It instantiates ``gdc_top`` once as ``dut``, with its PLL model and SRAM models, and drives every port
as the SoC would. Stimulus is generated in the testbench, so no run reads a vector file. Each run ends with the line
``BENCH PASS`` or ``BENCH FAIL``, after a summary of bursts, beats and errors.

The testbench is built from the following files, listed in order in ``tb/files.f``.

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
``tb/pll_observe_pkg.sv``          PLL configuration pins as sampled at each reference edge
``tb/gdc_model_pkg.sv``            Reference model, register map and input image generator
``rtl/files.f``                    The RTL
``models/pll_core.v``              PLL behavioral model
``models/fakeregfile_128x64.v``    SRAM behavioral model
kit sequential cell models         The clock gate cell, from the platform's Verilog library
``tb/gdc_tb_isp.sv``               ISP stream source
``tb/gdc_tb_axi_memory.sv``        AXI4 write slave memory and burst monitor
``tb/gdc_tb_ahb_master.sv``        AHB-Lite master
``tb/gdc_tb.sv``                   Top level: clocks, resets, runs and scoreboard
=================================  ==================================================================

1.1 Clocks and resets
---------------------

``clk_ref`` has a 10 ns period, or the period given by ``+period_ns``. ``clk_fabric`` has a 1.876 ns period and a
start phase drawn from the seed. The core clock comes from the PLL model inside the design, and the ISP source is
clocked by ``isp_clk_o``, as the ISP is. ``+pll_lock_ns=200`` shortens the PLL model's lock time from 2 us.

Every bench model drives its outputs 0.1 ns after the rising edge and samples the design's outputs at the falling
edge. Verilator evaluates logic on a derived clock (the PLL output, the clock gates) after the bench's updates at the
same edge, so inputs that change exactly at the edge would be seen one cycle early in Verilator and not in an
event-driven simulator. A reset aimed at a handshake cycle is asserted 0.2 ns after the rising edge, so the next edge
shows whether the design's handshake outputs fell at once.

1.2 Bench models
----------------

The ISP source sends frames back to back from a queue, with optional random gaps. It never withdraws a beat: once
``s_axis_tvalid`` is high it stays high with the same data until the beat is taken, through a reset if one comes.
It can add beats to one row before its ``s_axis_tlast`` and can send fewer or more rows than ``IN_H``.

The AXI memory accepts 4-beat bursts with random or long backpressure on the address and data channels, delays
responses and can answer SLVERR on every Nth burst. It checks the burst form (``awlen`` 3, ``awsize`` 4, INCR,
``wlast`` on the fourth beat only, all strobes, 64-byte alignment), that valid signals and their payload hold until
ready, that at most 8 bursts are outstanding, that ``m_axi_bready`` is high out of reset, and that valid signals and
``m_axi_bready`` are low throughout fabric reset. It records every tile row address written, with the times at which
its burst started, was written and was answered, and flags any address written twice. The memory shares the fabric
reset, so a burst cut by ``fabric_rst_n`` is dropped.

The AHB master serves queued transfers, single or pipelined with address phases one or more cycles apart, and
records wait states, read data and ERROR cycles. The bus ``ahb_hready`` is ``ahb_hreadyout``.

1.3 Scoreboard
--------------

Each frame is given its own destination, so every tile row address belongs to one frame. The testbench records the
set in effect at each frame's ``s_axis_tuser`` beat and the image that the source sent. When ``FRAME_COUNT`` shows a
frame done, every tile row of that frame must already be written and answered. At the end of a run every pixel of
every output grid is compared with the model, every tile row must have been written exactly once, every burst must
belong to a frame, and no burst to a frame that a reset abandoned may start after the reset. The first mismatches
are reported with the frame, the pixel, the expected and written values, and the time of the burst.

2 Reference model
=================

The package ``gdc_model_pkg`` is a set of functions that follow the specification bit for bit. They are listed
below with the section of the specification that each implements.

===========================================  ====================================================  =========
Function                                     Result                                                Section
===========================================  ====================================================  =========
``commit_accepted``                          Whether a commit passes the checks                    3.2
``corner_accumulator``                       One corner accumulator of a lane at a beat of a row   3.3
``window_nominate``                          The point that a window nominates, if any             3.4
``inverse_x``, ``inverse_y``                 Exact inverse map with 16 fraction bits               3.4
``window_owns``, ``weight``                  Half-open ownership check, 10-bit weights             3.4, 3.5
``interpolate``, ``lane_result``             Bilinear interpolation, and the whole lane            3.5
``first_row``, ``last_row``                  Input rows that can write band r of tile column t     3.8
``expected_pixel``, ``expected_frame``       Every pixel of the output grid                        3.4, 3.5
``tile_row_address``, ``expected_beat``      Burst address and 128-bit beat of a tile row          3.9
``register_reset``, ``register_readback``    Reset and read-back value of each register            Interface 5
``derive_transform``, ``fit_grid``           Coefficients and grid for a magnification, rotation   3.2
                                             and offsets
===========================================  ====================================================  =========

The expected output of a pixel uses only the exact inverse map: it is the interpolated value when the inverse lies
in [0, ``IN_W`` - 1) x [0, rows - 1), where rows is ``IN_H`` or the rows that the frame received before the next
``s_axis_tuser``, and the fill value otherwise. The scoreboard therefore does not reuse the accumulators. The runs
check separately, with ``lane_result`` over every window, that the accumulators nominate exactly the points whose
inverse lies inside. ``derive_transform`` rounds each coefficient to nearest, as software does, so the R1
transforms at magnification 0.70 and 2 degrees give \|A\| + \|B\| = 47,448, exactly the limit.

A model-only check was run on the guard band, outside the testbench: for the four R1 transforms and 0.625 at +2 and
-2 degrees, each with six offsets, 2,048-pixel rows and twelve rows spread over 2,048, and for 60 random transforms
inside the limits, every output point with an inside inverse was nominated by its owner. The least margin seen was
132 LSB (0.032 pixel) to the edge of the guard band. The claims of sections 3.4 and 3.8 (one beat's points in
distinct banks and one output row, and first(t, r + 2) > last(t, r) + 2) held for the same transforms.

3 Runs
======

The runs are listed below. Each is started with ``+test=NAME``, ``+seed=N`` where given, and
``+pll_lock_ns=200``. Together they take about 17 seconds in Verilator, after a build of about 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Run
     - Checks
     - Covers
     - Figures
   * - ``workload``
     - Three back-to-back frames of 2,048 x 16 pixels at magnification 0.625, with no blanking and a commit in
       each frame for the next frame's destination and fill. ``s_axis_tready`` never drops once the first beat is
       offered. Every pixel bit-exact.
     - R5, R6, R7
     - ``throughput_mpix_s``, ``cycles``, ``load_start_ns``, ``load_end_ns``
   * - ``r1_zero``
     - Two frames of 2,048 x 12 pixels at magnification 0.70 and 0 degrees, offset so that the ends of the rows,
       where the accumulators have drifted most, fall inside the grid. Fill 4,095, which no interpolated value
       takes (input pixels at most 4,094). Every output pixel whose exact inverse lies inside is written once with
       its interpolated value, all others read as fill.
     - R1, R5
     - ``cycles``
   * - ``r1_plus2``, ``r1_minus2``
     - As ``r1_zero`` at magnification 0.70 and +2 or -2 degrees.
     - R1
     - ``cycles``
   * - ``r1_half``
     - As ``r1_zero`` at magnification 0.50 and +1.5 degrees.
     - R1
     - ``cycles``
   * - ``stalls``
     - Three frames of 512 x 24 pixels with random gaps in the stream, 60% ready on the AXI address and data
       channels, responses delayed up to 12 cycles, the address and data channels held off for 2,600 of every
       5,000 fabric cycles, and SLVERR on every 13th burst. The input must stall at least once. ``AXI_ERROR`` is
       set, ``irq`` follows ``EVENT`` and ``CTRL`` and falls when the events are cleared. No burst is repeated.
     - R6
     - ``cycles``
   * - ``reset_core`` (seeds 1 and 2)
     - Two rounds, after odd and even counts of PLL writes and commits. A frame completes, then ``rst_n`` is
       asserted on a cycle whose edge would take a mid-row beat, for 20 to 60 ns. ``s_axis_tready`` falls at once,
       the source holds the beat through the reset, ``s_axis_tready`` stays low for at least 128 core cycles after
       the release, an AHB read in the first fabric cycle after the release is served, and the PLL pins return to
       ``PLL_CFG``. The cut frame is not counted and gets no new burst. The next two frames, committed before the
       reset, each cover fewer pixels than the one before and are bit-exact with no address written twice.
     - R2, R3, S1, S4
     - ``cycles``
   * - ``reset_fabric``
     - As ``reset_core`` with ``fabric_rst_n`` asserted on a cycle whose edge would take an AXI data beat.
       ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready`` and ``ahb_hreadyout`` fall at once. A read of ``ID``
       whose address phase is in the first cycle after the release is served. Every register reads its reset value
       and the PLL pins return to the defaults. Software then commits a new set.
     - R2, R3, S1, S4
     - ``cycles``
   * - ``settings``
     - Reset values, read-back with reserved bits and sign extension, unused addresses, two-cycle ERROR responses
       to other sizes. Refused commits, one check broken at a time just past its limit, set ``COEF_ERROR`` and
       leave the committed set in use; commits exactly at each limit are accepted. ``PLL_CFG`` written twice one
       and two fabric cycles apart, six times at drifting reference phases: the second write waits, the pins show
       only written values and end at the second, and the core clock period at ``isp_clk_o`` matches. Commits one
       and two cycles apart, and a set register written behind a commit. A commit in mid-frame applies to the next
       frame with another destination and fill; a commit in a frame's first row stays pending until the row ends.
       A frame cut short by ``s_axis_tuser`` and a late ``s_axis_tlast`` set ``STREAM_ERROR``, and rows past
       ``IN_H`` are discarded.
     - R4, S2
     - ``cycles``
   * - ``rotated``
     - Three back-to-back frames of 2,048 x 80 pixels at magnification 0.625 and 2 degrees, each committed in
       the frame before. The 40 x 24 tile grid drains in about 75% of a frame's input time. ``s_axis_tready``
       never drops. Every pixel bit-exact.
     - S3
     - ``cycles``
   * - ``idle``
     - One frame of 2,048 x 16 pixels at magnification 0.50 and 1.5 degrees with fill-only bands above and below
       the image, then silence. The frame-done interrupt comes, every tile of the grid is written and answered by
       then, ``BUSY`` is low, and no AXI traffic occurs in the idle window.
     - R6, R11
     - ``idle_start_ns``, ``idle_end_ns``, ``cycles``

4 Figures
=========

The runs print the figures below as ``FIGURE NAME VALUE`` lines.

=======================  ==========  ======================================================================
Figure                   Run         Definition
=======================  ==========  ======================================================================
``throughput_mpix_s``    workload    Input pixels accepted per microsecond of the time ``s_axis_tvalid`` is
                                     high
``cycles``               all         Core cycles of the run; in the workload, from the first beat offered to
                                     the last frame done
``load_start_ns``        workload    First rising edge with a beat offered
``load_end_ns``          workload    Last rising edge with a beat offered
``idle_start_ns``        idle        500 ns after the frame-done interrupt
``idle_end_ns``          idle        2,500 ns after ``idle_start_ns``
=======================  ==========  ======================================================================

5 Limits of the testbench
=========================

``BANK_CONFLICT`` and ``SLOT_MISS`` cannot be reached with a set that the commit checks accept, so no run raises
them. The four-state simulation with ``clk_core`` stopped for the lock time (finding R2) and the idle and full-load
power (findings R6, R7 and R11) are measured by the project's scripts on these runs. The PLL pins are observed
through ``pll_observe_pkg``, which the PLL model updates at each reference edge, so every file list that holds the
model must also hold that package. Setup and hold of the PLL pins to the reference are timing checks, not
testbench checks.

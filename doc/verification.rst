==========================
Hallstatt-GDC Verification
==========================

1 Testbench
===========

The testbench ``gdc_tb`` is self-checking and is written from the specification and the interface document, not
from the RTL. It instantiates ``gdc_top`` once as ``dut``, with its PLL model and SRAM models, and drives every port
as the SoC would. Stimulus is generated in the testbench, so no run reads a vector file. Each run ends with the line
``BENCH PASS`` or ``BENCH FAIL``, after a summary of bursts, beats and errors.

Every level runs the testbench and the tests from its own copy of the sources, in which make has applied that level's
patches (specification, section 15). The copy of ``gdc`` is ``build/gdc/src``. The testbench is built from the
following files, listed in order in ``tb/files.f``.

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
``tb/pll_observe_pkg.sv``          PLL configuration pins as sampled at each reference edge
``tb/gdc_model_pkg.sv``            Reference model, register map and input image generator
``rtl/files.f``                    The RTL
``models/pll_core.v``              PLL behavioral model
``tb/sram_observe_pkg.sv``         Clock edges, enable pins, reads and written flags of the 24 register files
``models/fakeregfile_128x64.v``    SRAM behavioral model
kit cell models                    The clock gate, inverter and AND-OR cells, from the platform's Verilog library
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
``scan_en`` is held low, and ``scan_mode`` is low except in the last part of the ``settings`` run.

Every bench model drives its outputs 0.1 ns after the rising edge and samples the design's outputs at the falling
edge. Verilator evaluates logic on a derived clock (the PLL output, the clock gates) after the bench's updates at the
same edge, so inputs that change exactly at the edge would be seen one cycle early in Verilator and not in an
event-driven simulator. A reset aimed at a handshake cycle is asserted 0.2 ns after the rising edge, so the next edge
shows whether the design's handshake outputs fell at once.

1.2 Bench models
----------------

The ISP source sends frames back to back from a queue, with optional random gaps. It never withdraws a beat: once
``s_axis_tvalid`` is high it stays high with the same data until the beat is taken, through a reset if one comes.
Any row can end early or late, with ``s_axis_tlast`` on a beat that the run chooses, and a frame can have fewer or
more rows than ``IN_H``.

The AXI memory accepts 4-beat bursts with random or long backpressure on the address and data channels, can hold
the address channel off alone, delays responses and can answer SLVERR on every Nth burst. The fabric conditions of
the sustained runs are set by the plusargs below. Their defaults leave every run as its test sets it.

=============================================  =======  =====================================================
Plusargs                                       Default  Effect
=============================================  =======  =====================================================
``+axi_b_latency=L``                           0        ``m_axi_bvalid`` rises L fabric cycles after the edge
                                                        that completes the burst
``+axi_aw_period=P +axi_aw_high=H``            off      ``m_axi_awready`` high on the first H of every P edges
``+axi_w_period=P +axi_w_high=H``              off      ``m_axi_wready`` high on the first H of every P edges
``+axi_w_offset=K``                            0        shifts the ``m_axi_wready`` pattern by K edges
``+axi_outstanding=N``                         off      ``m_axi_awready`` low while N bursts are accepted and
                                                        not yet answered
=============================================  =======  =====================================================

The memory checks the burst form (``awlen`` 3, ``awsize`` 4, INCR, ``wlast`` on the fourth beat only, all strobes,
64-byte alignment), that valid signals and their payload hold until ready, that at most 8 bursts are outstanding,
that ``m_axi_bready`` is high out of reset, and that valid signals and ``m_axi_bready`` are low throughout fabric
reset. It records every tile row address written, with the times at which its burst started, was written and was
answered, and flags any address written twice. The memory shares the fabric reset, so a burst cut by ``fabric_rst_n``
is dropped.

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

A row that ends early carries windows only for the beats that it sent, so a pixel whose window lies past the end
reads as fill. The window below such a row takes its upper pixels from the line buffer, which still holds an older
row past the end. A pixel whose window needs a pixel that the row above did not send is therefore not compared, and
neither is any pixel whose window lies below a row of one beat (interface document, section 6).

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
``cut_frame_dropped``                        Whether a frame cut within its first row is dropped   Interface 2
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
``+pll_lock_ns=200``. Together they take about 25 seconds in Verilator, after a build of about 50 seconds.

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
   * - ``reset_core`` (seed 2)
     - Four rounds, after odd and even counts of PLL writes and commits in turn. A frame completes, then ``rst_n`` is
       asserted on a cycle whose edge would take a mid-row beat, for 20 to 60 ns. ``s_axis_tready`` falls at once,
       the source holds the beat through the reset, ``s_axis_tready`` stays low for at least 128 core cycles after
       the release, an AHB read in the first fabric cycle after the release is served, and the PLL pins return to
       ``PLL_CFG``. The cut frame is not counted and gets no new burst. The next two frames, committed before the
       reset, each cover fewer pixels than the one before and are bit-exact with no address written twice. A fifth
       round holds the AXI address channel off during the cut frame and asserts ``rst_n`` once the data channel has
       taken six beats. The drain has then read half of a third burst, which it must discard unsent while it
       finishes the two bursts that it has begun.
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
       only written values and end at the second, and the core clock period at ``isp_clk_o`` matches. ``BYPASS``
       set at the same dividers, then with a divider change: the pins follow and the core period is the reference
       period, 10 ns. ``rst_n`` alone for 50 ns while bypassed returns the pins to their defaults and then to
       ``PLL_CFG``, so the PLL relocks while the core clock runs from ``clk_ref``. ``s_axis_tready`` must not rise
       until 640 core cycles after that lock, since the core release waits for it. ``PLL_CFG`` is then restored and
       the period checked again. Commits one and two cycles apart, and a set register written behind a commit. A
       commit in mid-frame applies to the next frame with another destination and fill; a commit in a frame's first
       row stays pending until the row ends. A frame cut short by ``s_axis_tuser`` and a late ``s_axis_tlast`` set
       ``STREAM_ERROR``, and rows past ``IN_H`` are discarded. A frame cut after two beats of its first row, right
       behind the frame before, is dropped as the interface document states (section 2): its grid gets no burst,
       ``FRAME_COUNT`` counts only the frames around it, and the next frame is bit-exact with the set committed
       for the dropped one. A frame that starts after an idle input and is cut after 200 of its 256 beats is
       written whole as fill and counted. A frame whose image maps left of its grid is written
       as fill, with no image tile. ``s_axis_tlast`` on the ``s_axis_tuser`` beat sets ``STREAM_ERROR``. In a frame
       whose rows 8 to 17 and 24 to 33 end after two beats, a tile column gets two empty bands between bands with
       pixels, and the drain must fill each ahead of the next image tile. A frame cut in its first row after its
       switch, behind a frame that leaves tile columns with two done slots, is written whole as fill, ``SLOT_MISS``
       stays clear and the next frame is bit-exact (section 3.3). Last, both resets are asserted,
       ``scan_mode`` is raised with ``scan_en`` low and the resets are released. The core period at ``isp_clk_o``
       is the reference period and the PLL bypass pin is high. ``rst_n``, released just after a core edge, reaches
       the core without a synchronizer, so ``s_axis_tready`` rises by the 642nd core edge: the 640-cycle clear, the
       edge that ends the reset and the ready register. The registers read their reset values and a frame of
       256 x 8 pixels is bit-exact.
     - R4, S2, F1
     - ``cycles``
   * - ``rotated``
     - Three back-to-back frames of 2,048 x 80 pixels at magnification 0.625 and 2 degrees, each committed in
       the frame before. The 40 x 24 tile grid drains in about 75% of a frame's input time. ``s_axis_tready``
       never drops. Then nine back-to-back frames of 6 rows at magnification 0.70 and 0, +2 and -2 degrees in turn,
       with 15, 15, 40, 12, 26, 30, 40, 20 and 21 tile columns, so that consecutive frames share no store column,
       some, or every one of the narrower frame (specification, section 3.7). ``SLOT_MISS``, ``BANK_CONFLICT`` and
       ``STREAM_ERROR`` stay clear. Every pixel bit-exact.
     - S3, G5, G6
     - ``cycles``
   * - ``idle``
     - One frame of 2,048 x 16 pixels at magnification 0.50 and 1.5 degrees with fill-only bands above and below
       the image, then silence. The frame-done interrupt comes, every tile of the grid is written and answered by
       then, ``BUSY`` is low, and no AXI traffic occurs in the idle window. In that window no register file
       sees a clock edge or has an enable pin high.
     - R6, R11
     - ``idle_start_ns``, ``idle_end_ns``, ``cycles``
   * - ``tall``
     - Two frames of 256 x 8 pixels at -2 degrees, at magnification 0.70 and 0.40, offset so that the top corner of
       the image is the only inside pixel of its band, in tile columns 5 and 3. That pixel lies in bank 1 and is
       written in the last beat of input row 1, while the first beat of row 2 writes bank 1 in another band. Then
       three frames of 256 x 1,024 pixels at magnification 0.70 and 0 degrees, 0.625 and 0 degrees, and 0.70 and 2
       degrees, in which a row step of a row base that is wrong by 2^-11 pixel or more moves the last rows past the
       guard band. The rotated frame also checks with ``lane_result`` that the accumulators nominate every point
       whose inverse lies inside. Every pixel bit-exact.
     - R1
     - ``cycles``

At the end of every run the register file model's read counts (``sram_observe_pkg``) must be equal for each macro
index across the four banks, since the drain reads every tile row from the same macro of all four banks at once.
Every read of a slot's first word must also find at least one written flag in the slot's 8 words of the 4 banks, since
only done slots, which hold written pixels, are drained (specification, section 3.8), and a run that writes bursts
must see at least one such read.

3.1 Clock gates
---------------

The bench ``clock_gate_tb`` (``tests/clock_gate_tb.sv``) instantiates ``gdc_tb`` and binds an observer to every kit
clock gate cell, so it sees the enable pin and the gated clock of all fifteen gates in the RTL and in the flat netlist
of the mutant check alike. These are the seven root gates and the eight gates of the drain, the register banks, the
settings receiver and the input receiver (specification, section 7.2). The observer counts, in each window below,
the gated clock edges and the falling clock edges at which the enable is high. Every gate must be found exactly
once. Sign-off runs the bench with ``+test=gates`` as an extra bench for coverage and mutants. That run of
``gdc_tb`` is outside the sign-off list of section 3 and takes under a second in Verilator.

The ``gates`` run starts as the ``idle`` run and then goes on with the steps below. Each step is checked at the
ports by the testbench and through the gate cells by ``clock_gate_tb``.

1. Two writes (``IN_SIZE`` and ``CTRL``) in the middle of a quiet window of 2,000 ns. After the window every register
   reads its value: the two written values, ``FRAME_COUNT`` 1, ``PLL_CFG`` and the other set registers as before.
2. The rest of a 256 x 8 set and ``COMMIT``, then 1,000 ns of silence.
3. A 256 x 8 frame with that set, after which ``FRAME_COUNT`` reads 2 and every pixel is bit-exact.
4. ``fabric_rst_n`` alone for about 42 ns while idle. A write to ``FILL`` has its address phase in the first cycle
   after the release, and one to ``CTRL`` follows in the next cycle. Both read back as written, and every other
   register reads its reset value. A new 256 x 8 set is then committed and its frame is bit-exact.

The gated edges expected in each window are listed below. A window is checked as soon as it closes, so a run that
hangs later still reports it.

==================  ===========================================  =================================================
Window              Span                                         Gated edges
==================  ===========================================  =================================================
Streaming           first to last beat of the ``idle`` frame     at least one at each root gate, the drain and the
                                                                 beat decode
Idle                the ``idle`` run's window                    none at any gate, and no enable high
Quiet               step 1                                       exactly one at the set and control gates, none at
                                                                 the others
Commit              from ``COMMIT`` to 1,000 ns after its        exactly one at the committed gate, at least one at
                    acknowledge                                  the pending gate, none at the others but the
                                                                 table gate
Frame               step 3, to 16 fabric cycles after            exactly one at the active and count gates, at
                    ``FRAME_COUNT`` shows the frame              least one at the root gates, the drain and the beat
                                                                 decode, none at the set, committed, control and
                                                                 pending gates
Reset               ``fabric_rst_n`` low in step 4               at least one at the drain, set, committed,
                                                                 control, count and beat gates
After reset         from the release to ``CORE_READY``           at least one at the pending and active gates
==================  ===========================================  =================================================

The table gate is left out of the commit window because the specification enables it at hand-offs. Each check was
seen to fail on a scratch copy of the RTL in which the enable of one gate was forced low or high by a plusarg, from
the start of the run, from the end of the idle window, or for the reset window alone. The 38 forced runs below all
fail, by the checks named.

===============  =====================================  ===================================================
Gate             Enable forced high                     Enable forced low
===============  =====================================  ===================================================
drain            idle, quiet and commit edge counts     watchdog (the drain takes no tile), reset window
                                                        edge count
set              quiet and commit edge counts, refused  commit refused after power-on, ``IN_SIZE`` read-back
                 commit, tile rows written twice        and quiet edge count, reset values and reset edge
                                                        count
committed        quiet, commit and frame edge counts    commit edge count, watchdog, reset edge count
control          quiet, commit and frame edge counts    ``CTRL`` read-back and quiet edge count, reset
                                                        edge count
count            ``FRAME_COUNT`` read-back, counts of   ``FRAME_COUNT`` read-back, watchdog, reset values
                 frames not sent                        and reset edge count
pending          quiet and frame edge counts            commit edge count, watchdog
active           quiet, commit and frame edge counts    frame edge count, tiles never written
beat             idle, quiet and commit edge counts     watchdog (no frame starts), reset edge count
===============  =====================================  ===================================================

3.2 Sustained runs
------------------

``make bench-sustained`` runs the sustained runs below with the simulator, through ``tests/sustained_tb.sv``, which
instantiates ``gdc_tb`` and reads the tile controller's row limit and settled prefix. They are too long for the
sign-off list and stay outside it. Each streams three or more frames back to back, with no blanking and each set
committed in the frame before, and checks every pixel. A run fails if ``s_axis_tready`` drops, unless
``+expect_stall=1`` is given, with which it fails if the input never stalls. Every run also fails if a lane write
finds no slot (the bank crossbar's ``SLOT_MISS`` pulse), or if a beat of row 1 or row 2 is taken before the pass of
row -1 or row 0 of its frame has ended or has settled every tile column that the beat can nominate, found from the
frame's A, B and C with the guard band and drift of the specification (sections 3.3, 3.4 and 3.8). ``+frames``,
``+rows``, ``+in_w``, ``+magnification`` and ``+rotation`` change the frames.

====================  ==========================================================================================
Run                   Frames
====================  ==========================================================================================
``sustained_plus2``   2,048 x 80 at magnification 0.70 and +2 degrees, a 40 x 27 tile grid
``sustained_minus2``  2,048 x 80 at magnification 0.70 and -2 degrees, a 40 x 27 tile grid
``sustained_small``   2,048 x 256 at magnification 0.1251 and 0 degrees, a 9 x 9 tile grid
====================  ==========================================================================================

Magnification 0.70 at +-2 degrees is the corner of the transform range (specification, section 3.2). No lower limit is
stated for the magnification, but the inverse coefficient P = cos(angle) / magnification must stay below 8 (the 20-bit
field with 16 fraction bits), so 0.1251 is close to the smallest magnification that a set can hold. The rows are 2,048
pixels, the widest input, unless ``+in_w`` is given. The frames are 80 and 256 rows high rather than 2,048, which keeps
each run near 10 seconds in Verilator. The full height is run with ``+rows=2048 +watchdog_us=6000``.

Two orders of frames of changing size are selected with ``+sequence``, and ``+narrow_w`` sets the narrow width.
Both send five frames of 80 rows, and the frame change is timed as in the other runs. With ``+size_change_wait=1`` the
test holds each frame whose width or height differs from the frame before until ``FRAME_COUNT``, read over the AHB
port, shows every earlier frame done, as the interface document (section 3) asks of the source, and prints the longest
hold as ``FIGURE size_change_wait_cycles``. ``+size_change_gap=N`` instead puts N idle core cycles ahead of each such
frame. Neither changes a run without it.

==========================  ================================================================================
``+sequence``               Frames
==========================  ================================================================================
``wide_after_narrow``       2,048 pixels wide, every odd frame ``+narrow_w`` wide (1,280 unless given), so that
                            each later 40-column frame follows a narrower one and passes from store column 39
                            to 0 (design review, finding H3)
``short_between_narrow``    every frame ``+narrow_w`` wide (892, or 20 tile columns, unless given) and every odd
                            frame 2 rows high, so that each 80-row frame after the first shares its store columns
                            with the one two frames before (design review, finding H4)
==========================  ================================================================================

The spare cycles of a row count core edges from the one at which the row limit, or for rows 1 and 2 the bound of
each beat, lets the row in to the one at which the beat is offered. A negative count is a stall, and a stall of N
edges reads 1 - N, so a count of 0 is a stall of one edge. Every run prints the fewest spare cycles in rows 1 and 2
after a frame change and in the other rows (``FIGURE frame_change_spare_cycles`` and ``FIGURE row_spare_cycles``).

The AXI memory runs with one of the three fabric sets below. The loaded set is that of a busy interconnect, and the
combined set holds every condition of the interface document (section 3) at its limit at once. The address and data
ready patterns both count from the same fabric edge.

==========  =================  ==================  ==================  ==================
Fabric      Response latency   ``m_axi_awready``   ``m_axi_wready``    Bursts in flight
==========  =================  ==================  ==================  ==================
ideal       0                  every edge          every edge          no limit
loaded      24                 11 of 12 edges      11 of 12 edges      no limit
combined    27                 1 of 3 edges        5 of 6 edges        6
==========  =================  ==================  ==================  ==================

The make target runs the groups below. The width set holds the 29 widths from 256 to 2,048 pixels in steps of 64
and 32 widths drawn between them, one in each 56-pixel band from 256 pixels up, a multiple of 4 and not of 64. The
Makefile draws them with its own generator from a fixed seed (``DRAWN_SEED``), so every checkout gets the same list:
260, 332, 396, 460, 528, 540, 632, 680, 732, 796, 836, 916, 928, 996, 1,040, 1,132, 1,180, 1,260, 1,268, 1,352, 1,416,
1,448, 1,504, 1,572, 1,604, 1,688, 1,748, 1,796, 1,860, 1,892, 1,968 and 2,040 pixels.

==========================================  ========  ===============  ===========================================
Runs                                        Count     Fabric           Passes when
==========================================  ========  ===============  ===========================================
The three runs above                        3         loaded           the input never stalls
Both 0.70 runs at each width of the set     366       all three        the input never stalls
Both orders of changing size at each of     348       all three        the input never stalls (a listed miss)
the 29 widths of 64-pixel steps, back to
back, +2 and -2 degrees
The same runs with ``+size_change_wait=1``  348       all three        the input never stalls
``sustained_minus2``, 4 bursts in flight    1         latency 24       the input stalls
Both 0.70 runs, wready on 1 of 4 edges      2         latency 24       the input stalls
``sustained_minus2`` at 1,856 pixels, one   4         combined, one    the input stalls
condition one step past the combined set              step past
==========================================  ========  ===============  ===========================================

The target writes its list of runs to ``sustained.jobs`` in the checks folder and runs them ``SUSTAINED_JOBS`` at a time
(8 unless given), each with one simulator thread. It then prints one line for each run, with its throughput, ready drops
and fewest spare cycles, and fails if any log lacks ``BENCH PASS``, which also covers a run that could not start or did
not finish. One run of the target's 1,072 runs with ``SUSTAINED_JOBS=12`` took 11 minutes.

The figures below are from one run of the make target at commit c00e2bc (run record ``33_size_change``). Every run of the width set kept
spare cycles with each fabric. The fewest spare cycles over its 61 widths are given below for each fabric and angle.

==========  =======  ==========================  ==========================  =========
Fabric      Angle    Fewest at a frame change    Fewest within frames        Failed
==========  =======  ==========================  ==========================  =========
ideal       +2 deg   32 at 256 pixels            18 at 256 pixels            0 of 61
ideal       -2 deg   29 at 260 pixels            17 at 256 pixels            0 of 61
loaded      +2 deg   32 at 256 pixels            18 at 256 pixels            0 of 61
loaded      -2 deg   29 at 260 pixels            14 at 256 pixels            0 of 61
combined    +2 deg   32 at 256 pixels            3 at 332 pixels             0 of 61
combined    -2 deg   1 at 1,856 pixels           8 at 256 pixels             0 of 61
==========  =======  ==========================  ==========================  =========

With the loaded set the three runs above kept 301, 259 and 480 spare cycles at a frame change and 311, 339 and 436
within frames, all at 4,240 Mpixel/s. The limits of the interface document (section 3) were found from the width set
with the combined set, and the four runs one step past them stalled the input by the figures given there. The runs of
frames of changing size sent back to back, 283 of 348, stall the input and are listed in the same section. They fail
and stay in as a listed miss, so the make target fails. With each resized frame held, all 348 keep spare cycles, at
least 34 at a frame change and 17 within frames, which are the figures of a first frame of 256 pixels. The longest
hold was 22,465 core cycles.

The make target also runs ``sustained_minus2`` at latency 24 with the memory taking at most 4 bursts in flight, and
``+expect_stall=1``, a step past the limit that was measured alone before release 1.2. It stalls from row 1 of the
second frame, by 48 core cycles at the frame change and 2,919 in all, and the run fails if the input stops stalling. It
runs ``sustained_plus2`` and ``sustained_minus2`` with ``m_axi_wready`` high on 1 of 4 edges and ``+expect_stall=1``,
where rows 1 and 2 overtake the passes of rows -1 and 0, so the input receiver's bounds decide when their beats are
taken. Both runs pass, at 1,858 and 1,859 Mpixel/s. In a scratch copy of the RTL with the row 1 compare off by one tile
column, and again with the margin and the lead of the bound removed (4Aj + C), both runs failed on ``SLOT_MISS`` and on
beats of row 1 taken before their tile column had settled. With the row 2 compare off by one tile column (``<=`` for
``<``), both failed on beats of row 2 taken before their tile column had settled for the pass of row 0 (92 and 78
errors), and the -2 degree run also on ``SLOT_MISS``.

Each check added with the width set and the frames of changing size was seen to fail once on a bad input, on the RTL
of release 1.2. ``wide_after_narrow`` at 1,664 pixels, which keeps spare cycles with the loaded set, failed on
``input stalled within the stated fabric conditions`` with latency 100 and ``m_axi_wready`` on 1 of 4 edges. The
run of the latency step past the combined set fails in the same way without ``+expect_stall=1``, and that run with
an ideal slave and ``+expect_stall=1`` failed on ``input never stalled``. An unknown ``+sequence`` fails at once.
With a file list that named a missing file, so that no simulation could start, the make target printed
``BENCH FAIL`` for every run and failed.

Before the store columns and the row 2 rule (specification, sections 3.7 and 3.8), rows of 1,856 pixels and narrower
stalled at every frame change even with an ideal slave, by up to 181 core cycles at 384 pixels, and the loaded runs
kept 53 and 25 spare cycles at a frame change. The figures for each row width before and after are in run record
``28_store_columns``.

3.3 Frame cut after its switch
------------------------------

A frame that the next ``s_axis_tuser`` cuts in its first row after its settings switch holds a row 1 bound and a
settled prefix from its own pass of row -1, and neither may admit a beat of the next frame (design review, finding
F1). The ``settings`` run streams three frames for this case. The first, 1,024 x 8 pixels at magnification 0.70 and
+2 degrees, leaves tile columns with two done slots, so the cut frame's pass of row -1 waits on the drain. The cut
frame maps from u = -40, so its bound starts negative, and it is cut after 160 of its 256 beats. The third frame,
256 x 8 pixels at magnification 0.70 and -2 degrees with v offset 5.0, is committed once the cut frame has started.
In tile column 1 its row 1 writes bands 0 and 1, so its pass of row -1 needs both slots of that column. The run reads
``EVENT`` at the end and compares the cut frame with fill and the third frame with the model. The three frames add
12,336 core cycles to the ``settings`` run (42,905 to 55,241), and the simulation time that sign-off reports for the
twelve runs rose from 16.0 to 17.6 seconds.

``make bench-cut`` runs the same frames alone (``+test=cut_switch``) through ``tests/cut_switch_tb.sv``, which
instantiates ``gdc_tb`` and watches ``load_active`` in the settings receiver, the signal that the specification names
for the switch (section 7.2). It fails if a beat of row 1 of the third frame is taken at or before that frame's own
switch. It also fails if the cut frame has not switched before the cut, or if row 1 of the third frame is not offered
before its switch, since the case is then not reached. Sign-off cannot run this bench, because a bench in its list
may not reach inside the design. The events of a run with the simulator are given below, in core edges after the edge
that takes the cut frame's ``s_axis_tuser`` beat.

==========================================  ===========
Event                                       Core edges
==========================================  ===========
Switch of the cut frame                     18
Cut by the third frame's tuser beat         160
Row 1 of the third frame first offered      225
Switch of the third frame                   901
Row 1 of the third frame first taken        918
==========================================  ===========

The bench gives the same edges when it is run with ``+test=settings``, so the case is reached in the ``settings`` run
of sign-off too.

Two scratch copies of the RTL outside the repository were run. In the first, the input receiver's bound is not
cleared at a frame start. ``make bench-cut`` then failed on beats 0 to 12 of row 1, taken 676 to 664 edges before the
third frame's switch, and the ``settings`` run failed on the third frame, all of whose 868 inside pixels were wrong.
In the second, the settled prefix is cleared neither at a frame start nor at a switch. Row 1 was then taken 4 edges
after the switch, and both runs failed on ``SLOT_MISS`` and on 20 pixels of the third frame. A copy that drops only
the clear of the prefix at a frame start passed both runs. The prefix is also cleared at the switch, at the edge at
which the bound becomes valid, so a prefix left from the cut frame is never compared.

The two checks that the case is reached were seen to fail on scratch copies of the testbench. With the cut after 12
beats, the cut frame had not switched before the cut. With a first frame of 256 x 8 pixels at 0 degrees, the third
frame switched 19 edges after its ``s_axis_tuser`` beat, before its row 1 was offered.

4 Figures
=========

The runs print the figures below as ``FIGURE NAME VALUE`` lines.

===============================  ==========  ======================================================================
Figure                           Run         Definition
===============================  ==========  ======================================================================
``throughput_mpix_s``            workload    Input pixels accepted per microsecond of the time ``s_axis_tvalid`` is
                                             high
``cycles``                       all         Core cycles of the run; in the workload, from the first beat offered to
                                             the last frame done
``load_start_ns``                workload    First rising edge with a beat offered
``load_end_ns``                  workload    Last rising edge with a beat offered
``idle_start_ns``                idle        500 ns after the frame-done interrupt
``idle_end_ns``                  idle        2,500 ns after ``idle_start_ns``
``throughput_mpix_s``            sustained   As in the workload
``ready_drops``                  sustained   Edges at which a beat was offered and ``s_axis_tready`` was low
``frame_change_spare_cycles``    sustained   Fewest spare cycles of rows 1 and 2 of the second and later frames
``row_spare_cycles``             sustained   Fewest spare cycles of the other rows from row 1 on
===============================  ==========  ======================================================================

The spare cycles of input row y (y >= 1) count the core edges from the one at which the tile controller's row limit
is first seen to admit row y to the one at which the first beat of row y is offered. The limit admits row y once the
pass of row y - 2 has ended, which includes the slots that the drain must free for it (specification, section 3.8).
In these runs the source never pauses, so the first beat of row y is offered at the edge after the one that takes
the last beat of row y - 1. A negative count is the number of edges for which the input waited. Rows 1 and 2 of a
frame depend on the passes of rows -1 and 0, which run only after the settings switch, so they hold the frame
change.

Row 1 is counted beat by beat. The spare cycles of beat k of row 1 count the core edges from the one at which the
settled prefix of the first pass is first seen to exceed the tile column of the input receiver's bound for beat k
(specification, section 3.8), or the pass is seen to end if that comes first, to the edge after the one that takes
beat k - 1. The bound for beat k is the one set from the k - 2 beats decoded before it, as in a stream without
pauses. A run prints the fewest spare cycles of rows 1 and 2 at the frame changes on a note line.

5 Limits of the testbench
=========================

No run of the design's bench raises ``BANK_CONFLICT`` or ``SLOT_MISS``. Both can be reached with a set that the
commit checks accept, as the event runs of ECO 1 show (section 7). ``SLOT_MISS`` follows from a magnification of about
0.13 at 10 degrees, which the bounds on B and D of the specification (section 3.2) admit, because they limit the
product of magnification and rotation, not the rotation. A tile column then spans more input rows than two bands
hold. ``BANK_CONFLICT`` follows from an inverse map that does not match the forward map, which no commit check
compares. A model sweep of 395 accepted transforms with matching inverses put two lanes on one bank in none. The
sustained runs fail on any ``SLOT_MISS`` pulse, which a wrong row 1 bound raised in a scratch copy (section
3.2). The ``settings`` run fails if ``EVENT`` shows ``SLOT_MISS`` after the cut of section 3.3, which a stale settled
prefix raised in a scratch copy. The four-state simulation with ``clk_core`` stopped for the lock time (finding R2)
is the project check ``check-reset`` (section 6). The idle and full-load power (findings R6, R7 and R11) are measured
on the routed netlist by ``check-power`` (section 6), with this bench's ``idle`` and ``workload`` runs. The PLL pins
are observed through ``pll_observe_pkg``, which the PLL model updates at each reference edge, and the register files
through ``sram_observe_pkg``, which their model updates at each clock edge and enable change. Every file list that
holds either model must also hold its package, ahead of it. Setup and hold of the PLL pins to the reference are
timing checks, not testbench checks.

In version 1 the core's level of an event stays high when it is set at a frame start and the frame's
``s_axis_tuser`` beat raises the same event, so ``EVENT`` does not show that beat's error. The run that sets
``STREAM_ERROR`` on an ``s_axis_tuser`` beat therefore sends a frame without stream errors before it. ECO 1 reports
every frame's events (section 7).

The coverage check of sign-off reaches every line and every branch of the RTL (1,632 lines and 705 branches on the
copy of ``gdc``, 1,637 and 707 on ECO 1's), with one exclusion. The default arm of the pass cursor's state case in ``tile_ctrl`` is excluded, because the cursor
is loaded only with the codes that the case lists. The last branch reached is the frame end that ``tile_ctrl`` takes
while no frame is open, which the ``settings`` run reaches with a frame cut within its first row before its switch.

At the end of a frame every open band completes at once, so both slots of most tile columns hold done tiles, and
the drain frees one slot per tile at 16 fabric cycles (31.8 core cycles) a tile. The next frame's first bands find
free slots in every store column that the two frames do not share (specification, section 3.7), and rows 1 and 2 wait
only for the tile columns that their next beat can reach. No run of frames of one size stalls within the fabric
limits of the interface document (section 3), which were measured over the 61 widths of the width set (section 3.2)
in frames of 80 rows. Taller frames and magnifications below 0.70 were not run at those limits.

Frames of changing size sent back to back still stall the input, even with an ideal slave: 2,048-pixel frames and
narrower ones in turn at every narrow width up to 1,024 pixels, and frames of every width around a 2-row frame
(interface document, section 3, which gives the causes). Those runs of the make target fail and stay in as a listed
miss. Held until the block reports the frames before done, as the interface document asks of the source, the same
frames keep spare cycles at every width and fabric set that was run.

The mutant check of sign-off catches 27 of 30 mutants over all modules and 19 of 20 in control logic with the runs
of section 3 and the bench of section 3.1, in the draw of the sign-off runs of ``gdc`` and ECO 1 of record
``50_gdc_repairs``, as in that of record ``31_signoff_3606846``. The runs of section 3 alone, which a release run
counts, catch 26 and 18 there. The check
that every drained slot holds a written pixel (section 3) catches a bank's write report inverted for one slot, which
survived the draw before it, in the ``r1_minus2`` run.
Only ``clock_gate_tb`` catches the table clock hold stuck high, by its root gate counts. It also catches the
``PLL_CFG`` select stuck high in the control bank's write decode, which opens the control gate for the ``IN_SIZE``
write of the quiet window. Two survivors of
earlier runs are caught by the ``idle`` and ``r1_zero`` runs: the line-buffer read enable stuck high at the macro
pin by the check of the enable pins, and the bank read decode stuck high in one bank by the read counts. The
survivors are listed below with the reason no run catches them. The mutant check showed none of them to change no
output, so each stays listed.

==============================================  ==================================================================
Survivor                                        Reason
==============================================  ==================================================================
``tile_drain`` release request kept over reset  the core takes the left-over release only once the post-reset
                                                clear has ended, and its clear of a slot that is already free
                                                ends before the first lane write of the next frame, which comes
                                                no sooner than its row 1 (also seen on twelve aimed resets in a
                                                scratch bench)
``tile_ctrl`` free-slot pointer of one column   changes which of two free slots a band takes, and the pointer still
                                                names the older held slot, so tiles and their order are the same
``tile_ctrl`` sender start bit 2 stuck low      when the current frame starts at store column 8g + 4 to 8g + 7, up
                                                to four store columns below the start are looked at in the first
                                                step of a round as well as in the last. By a reading of the RTL,
                                                a slot leaves the done state when it is sent, and every run
                                                passed with the mutant in place, so only the order of tile
                                                messages among those columns was seen to change, which the
                                                output does not show
``reset_sync`` mode inverter input stuck low    holds the synchronizer's stage term on in test mode as well. The
                                                bypass cell gives the same output, because the second stage is
                                                cleared by the asynchronous reset whenever the reset pin is low.
                                                The proof of the mutant check cuts out library cells, so it does
                                                not show this.
==============================================  ==================================================================

6 Project checks
================

The checks below cover targets that the sign-off command does not measure. Each is a make target that prints its
figures as ``FIGURE NAME VALUE`` lines and fails when a figure misses its limit or the run does not complete.
``make -k own-checks`` runs all of them.

==================  ===============================  ========  ===============================================================
Target              Figure                           Limit     Input
==================  ===============================  ========  ===============================================================
``check-reset``     ``reset_unknown_outputs``        0         RTL, ``tests/reset_check_tb.sv``
``check-latency``   ``latency_cycles``               18        RTL, ``tests/latency_tb.sv``
``check-shares``    ``slvt_share_pct``               28        placed or final database, ``scripts/check_shares.tcl``
``check-shares``    ``utilization_pct``              none      placed or final database, ``scripts/check_shares.tcl``
``check-scan``      ``scan_chains_passed``           16 of 16  stitched or final netlist, ``tests/scan_shift_tb.sv``
``check-clocks``    ``clock_skew_CLOCK_CORNER_pct``  5         final database and SPEF, ``scripts/check_clocks.tcl``
``check-clocks``    ``clock_insertion_*``            none      final database and SPEF, ``scripts/check_clocks.tcl``
``check-power``     ``idle_power_pct``               15        final netlist and SPEF, ``tests/power_window_tb.sv``,
                                                               ``scripts/check_power.tcl``
``check-pll-drop``  ``pll_drop_pct``                 2         drop results of the sign-off run, ``scripts/check_pll_drop.py``
==================  ===============================  ========  ===============================================================

``make own-checks`` takes the placed database and the stitched netlist for the first four, as CI builds them, and the
final layout for the last three. ``make signoff`` runs all seven on the final layout after the whole sign-off run.
Each check was seen to fail once: on a limit set below the measured figure, and on a missing input file.

6.1 Reset
---------

The design is simulated in four states from an unknown start. Both resets are asserted at 0.5 ns and released
together at 200 ns. The PLL model locks 1,500 ns after its settings become valid, so the core clock stays stopped
for about 1,300 ns after the resets end. The PLL's bypass pin is held low over the first reference edge, before its
register is reset, because the PLL model would otherwise pass an unknown edge to the core and reset the core
flip-flops early. During the lock time the bench reads ``ID``, sets both enables in ``CTRL``, reads ``STATUS`` and
``EVENT``, and offers a frame start on the stream. From 40 ns until 1,500 ns after lock, every single-bit output
(``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``, ``ahb_hreadyout``,
``ahb_hresp``, ``irq`` and ``isp_clk_o``) is judged at each change and at each fabric clock edge. The figure is the
number of these outputs that were unknown at any time. The run also fails if the core clock runs before lock or if
``PLL_LOCK`` and ``CORE_READY`` are not set at the end.

6.2 Latency
-----------

One frame of 256 x 12 pixels at magnification 0.625 and 2 degrees is run through the design with the testbench's
ISP source, AXI memory and AHB master. For every beat in the input register of ``isp_rx``, the reference model's
``lane_result`` gives the points that the beat's windows own. Each write of the bank write register of ``bank_xbar``
is matched to one of these points by output column, row in the band and value. A write's latency counts the core
edges from the one that loads the input register to the one at which the macro writes, which is how the budget of
the specification counts its stages. Every owned point must be written exactly once, and the figure is the largest
latency.

6.3 SLVT share and utilization
------------------------------

The placed database is read after repair (``build/gdc/7_place.odb``). The SLVT share is the count of SLVT cells over
all standard cells except taps and fillers. Utilization is the area of the same cells and of the macros over the core
area. The flow derives the outline from the first synthesis, so utilization is recorded against the 52% starting
target and has no limit.

6.4 Scan shift
--------------

The stitched netlist is simulated with the kit's cell models and without timing, with ``scan_mode`` and ``scan_en``
high and every clock at 10 ns, the core clock passing through the PLL bypass. The chain lengths are read from the
stitching report. A different pseudo-random sequence is shifted into each of the 16 chains, and 96 bits are compared
at each ``scan_out`` as many cycles later as the chain has flip-flops, inverted once for each stage because SDFH has
only a QN output. A chain that starts with falling-edge flip-flops takes each bit half a cycle after it is driven, so
its bits appear one cycle earlier. The kit
models only the regular threshold flavour, so the low and super-low threshold cells are simulated with renamed
copies of those models, made in the build folder at run time.

7 ECO 1
=======

ECO 1 is tested on the patched copy of the RTL and benches that make builds under ``build/gdc_eco1/src/``, with ECO
1's patch and the repairs. The design's bench and the clock gate bench run there unchanged but for the ``ID`` value of
the model package, and every run passes. The patch adds the bench ``event_tb``, which checks at the ports alone, with
its own watchdog, and whose runs are listed below. Each takes ``+seed``, which draws the fabric clock's phase, the
transform, the fill, the gaps, the share of AXI ready cycles, and the row and length of a reset.

==================  ==================================================================================  ============
Run                 Checks                                                                              Frozen RTL
==================  ==================================================================================  ============
``id``              ``ID`` reads 0x4744_0204, also after a write to it; ``EVENT`` is 0 after power-on   fails
``tuser_pair``      two frames in turn with ``s_axis_tlast`` on the ``s_axis_tuser`` beat and           fails
                    ``EVENT`` cleared between: both reported, ``irq`` too; a clean frame reports
                    nothing; a later error is reported
``cut_pair``        a frame cut by the next ``s_axis_tuser``, cleared, then a second cut is reported;    fails
                    then a whole clean frame reports nothing
``mid_frame_pair``  a late ``s_axis_tlast`` mid-frame, cleared, then an error on the next frame's        fails
                    ``s_axis_tuser`` beat is reported; errors at the beat and mid-frame in one frame
                    report once; without a clear between frames the bit stays set
``core_reset``      ``rst_n`` alone twice, mid-row after a reported error and idle after an error        fails
                    frame: no core event, handshake outputs idle at once, an access in the first cycle
                    after the reset, ``s_axis_tready`` low until the slots are clear; then a pair of
                    errors, both reported
``fabric_reset``    ``fabric_rst_n`` alone twice, mid-frame on an AXI data beat and idle, as above,      fails
                    with an ``ID`` read in the first cycle after the reset
``bank_conflict``   two frames in turn with ``BANK_CONFLICT``, from an inverse map that does not match  passes
                    the forward map, both reported; a clean frame reports nothing
``slot_miss``       ``SLOT_MISS`` at magnification 0.13 and 10 degrees, reported once a frame and in     passes
                    two frames in turn
==================  ==================================================================================  ============

``make eco-bench`` runs the eight runs on the patched copy with the four-state simulator, and each must pass. ``make
eco-bench-frozen`` runs them on the frozen RTL and benches, where each must fail but for ``bank_conflict`` and
``slot_miss``, whose events come from lane writes and never from an ``s_axis_tuser`` beat, so version 1 reports them
too. Both targets are part of ``make signoff``, with ``make eco-repair-bench`` (section 10). The sign-off
configuration of the ECO level holds the same runs as an extra bench, which counts for coverage and mutants but not at
a release. The event runs compare no pixel values. An event raised by a frame's last lane writes after the next
frame's ``s_axis_tuser`` beat was not run, since the interface document does not say to which frame it belongs.

8 The 1.2 GHz grade
===================

The grade is tested on the copy of the RTL and benches that make builds under ``build/gdc_1200/src/``, with ECO 1's
patch, the repairs and the grade's patch. The PLL resets to 60/5 there, so every run of the copy runs the core at 1.2
GHz (833.3 ps on average) against the fabric and reference clocks of the 1.06 GHz block. Nothing of the frozen bench
is changed but what the repairs and the grade's patch list (specification, sections 15 and 13.1), and every run of the
design's bench passes at 1.2 GHz unchanged. The sustained runs take the grade's fabric set of the interface document
(section 3), and at 1.2 GHz they stall in the frames of changing size, as at 1.06 GHz, and in one run of one size with
the loaded set, which is better than the grade's set in two conditions (run record ``40_sustained_gdc_1200``). Both
are listed misses. The runs are listed below.

==============================  ====================================================  ================================
Runs                            Checks                                                Target
==============================  ====================================================  ================================
the design's bench, 12 runs     as in section 3; the workload run expects 4,800       sign-off ``bench`` of
                                Mpixel/s                                              ``gdc_1200``
``clock_gate_tb``               every clock gate, as in section 3.1                   sign-off, extra bench
``event_tb``, 8 runs            as in section 7, with ``ID`` 0x4744_0214              sign-off, extra bench
``pll_reset_tb``                the PLL pins show only 60/5 through every reset,      sign-off, extra bench, and
                                one lock, an average core period of 833.3 ps          ``make grade-bench``
sustained runs                  as in section 3.2, at 1.2 GHz                         ``make grade-bench-sustained``
project checks                  as in section 6, on the grade's final layout          ``make grade-signoff``
==============================  ====================================================  ================================

``make grade-bench`` runs ``pll_reset_tb`` on the grade, where it must pass, and on ECO 1's copy, where the PLL pins
hold 53/5 and it must fail. It also failed on a copy with only the ``PLL_CFG`` reset value changed, where the pins
showed 53/5 through the hold of ``rst_n``, changed to 60/5 when the register's value was sent after the release, and
the PLL locked three times. ``make check-floorplan-final`` holds the spare distances on the grade's final database. It
failed on release 1.3's, where five ``tile_ctrl`` registers lie 20.01 to 20.66 um from a group against 20 um.

9 The compact derivative
========================

The derivative is tested on a copy of the RTL and benches that make builds under ``build/gdc_compact/src/`` with ECO
1's patch and the repairs (specification, section 15). Make compares the copy with ECO 1's file for file and stops
unless they are equal. Its sustained runs are those of ``make compact-bench-sustained``. The layout is new, so every
run on a netlist and every project check is made again on the derivative's final layout. The runs are listed below.

==============================  ====================================================  ================================
Runs                            Checks                                                Target
==============================  ====================================================  ================================
the design's bench, 12 runs     as in section 3; the workload run expects 4,240       sign-off ``bench`` of
                                Mpixel/s                                              ``gdc_compact``
``clock_gate_tb``               every clock gate, as in section 3.1                   sign-off, extra bench
``event_tb``, 8 runs            as in section 7, with ``ID`` 0x4744_0204              sign-off, extra bench
gate-level runs                 the bench on the derivative's routed netlist          sign-off ``gatesim``
project checks                  as in section 6, on the derivative's final layout     ``make compact-signoff``
floorplan with the slot         die inside 202.4 x 155.7 um and 31,500 um2, core      ``make check-floorplan``,
                                from the die, regions, pins, chains, spares           ``check-floorplan-final``
slot check seen to fail         the floorplan check on the placed layout of ``gdc``   ``make check-floorplan-slot``
                                with the derivative's slot must fail on the slot
==============================  ====================================================  ================================

``make check-floorplan-slot`` runs the floorplan check with the derivative's settings on the placed layout of ``gdc``,
whose die of 216.702 x 167.670 um lies outside the slot, and fails if the check passes there. CI runs it on a
placement of its own. The check also failed on the derivative's first trial, where two ``isp_rx`` registers lay 23.27
and 23.81 um from a spare group against 20 um (run record ``45_compact_trial``).

10 Repairs
==========

Each fault that the repairs of the specification, section 15, mend has one test in ``tests/``, which the repairs'
patch adds. Each make target below runs the three tests on the copy of a level, where each must pass, and on the
same function without the repairs, where each must fail, and fails if any outcome differs. Version 2 without the
repairs is a copy with ECO 1's patch alone, which make builds in ``build/version2``.

========================  ===============  ========================================  ===============================
Target                    Level            Copy that must pass                       Sources that must fail
========================  ===============  ========================================  ===============================
``repair-bench``          ``gdc``          ``build/gdc/src``                         the frozen RTL and benches
``eco-repair-bench``      ``gdc_eco1``     ``build/gdc_eco1/src``                    ``build/version2/src``
``compact-repair-bench``  ``gdc_compact``  ``build/gdc_compact/src``                 ``build/version2/src``
``grade-repair-bench``    ``gdc_1200``     ``build/gdc_1200/src``                    ``build/version2/src``
========================  ===============  ========================================  ===============================

CI runs ``repair-bench``, ``eco-repair-bench`` and ``grade-repair-bench``, and ``make signoff`` runs each level's
target after its sign-off run. The tests are listed below.

=====================  ===========================================================  ==================================
Test                   Checks                                                       Method
=====================  ===========================================================  ==================================
``busy_status_tb``     ``STATUS.BUSY`` stays 1 from the frame's accepted            ``STATUS`` read over AHB on every
                       ``s_axis_tuser`` beat until ``FRAME_COUNT`` has counted      fabric cycle, ``FRAME_COUNT`` in
                       it, also in the cycle in which ``BUSY`` reads 0, and every   the cycle after a 0, and the count
                       frame is written bit-exact                                   register itself in the same cycle
``cut_at_switch_tb``   frame E (256 x 6) with its set, a frame F of two beats       the frames of each offset after a
                       behind it and a whole frame G whose ``s_axis_tuser`` beat    reset of its own, and an AXI slave
                       follows F's by 10 to 30 core cycles: G is written            of the test's own, since F and G
                       bit-exact with no ``SLOT_MISS``, and F is dropped or         may share their destination
                       written whole as fill
``reset_capture_tb``   after ``rst_n`` alone falls inside the setup window of a     two copies of ``gdc_top`` with
                       ``clk_fabric`` edge, every burst whose address or first      ``rst_n`` falling 1 ps before and
                       beat was issued completes, each valid and its payload        after the edge, and every mix of
                       held until its handshake, with ``wlast`` on the fourth       the two copies' differing bits
                       beat, no beat without its address and no burst of a          forced into the drain's 14
                       dropped tile                                                 multi-bit queue registers
=====================  ===========================================================  ==================================

The first test sends the frame of the interface document's case (``IN_W`` 256, ``IN_H`` 2, every band fill) and then
12 random 2-row frames. On version 2 without the repairs it fails at the first frame: ``BUSY`` reads 0 at 1,152.9 ns,
about 20 ns after the frame's last beat, with ``FRAME_COUNT`` still 0, and random frames 5, 7 and 11 fail the same
way. It also failed on a copy with every repair but the drain's done pulse, where ``BUSY`` fell one fabric cycle
before the count.

The second test fails on version 2 without the repairs at an offset of 17 core cycles, where F is switched at its cut
and G's rows 1 and 2 are written as fill with ``SLOT_MISS`` set. At offsets 10 to 16 F is dropped and at 18 to 30 it
is written as fill on both copies, and on the derivative's copy, which equals ECO 1's, F is dropped at 17.

The third test reaches two queue states by holding the slave's ready and response signals: address pointer 0, data
pointer 0 and tail 2 with the address of entry 0 offered, and address pointer 0, data pointer 2 and tail 4 with two
beats of entry 2 taken. On version 2 without the repairs 3 and 6 bits differ between the two copies of ``gdc_top``,
and 2 of 8 and 24 of 64 mixes break the AXI rules (``m_axi_awvalid`` falling before ``m_axi_awready``, beats without
their address, a hung drain). On the derivative's copy no bit differs. Its AXI checker was seen to fail once on a
forced bad state, which the test runs last and requires to fail. The test reads the drain's register names, which the
sources with and without the repairs share, covers only these two states, and writes fill tiles only, so bank reads
and slot releases are not exercised. A timing-annotated simulation of the netlist was not made.

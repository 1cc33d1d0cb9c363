========================
Hallstatt-GDC Interface
========================

1 Ports
=======

The block has the ports listed below, with ``LANES`` = 4. Directions are seen from the block.

=====================  ===  =====  ==============  ======  ==========================================
Port                   Dir  Width  Clock           Edge    Function
=====================  ===  =====  ==============  ======  ==========================================
``clk_ref``            in   1      (clock)         south   100 MHz PLL reference
``rst_n``              in   1      asynchronous    south   core and reference reset, active low
``clk_fabric``         in   1      (clock)         east    533 MHz fabric clock
``fabric_rst_n``       in   1      asynchronous    east    fabric reset, active low
``isp_clk_o``          out  1      (clock)         west    ``clk_core`` forwarded to the ISP
``s_axis_tvalid``      in   1      ``isp_clk``     west    stream valid
``s_axis_tready``      out  1      ``isp_clk``     west    stream ready
``s_axis_tdata``       in   48     ``isp_clk``     west    4 pixels, pixel i in bits 12i + 11 to 12i
``s_axis_tuser``       in   1      ``isp_clk``     west    first beat of a frame
``s_axis_tlast``       in   1      ``isp_clk``     west    last beat of a row
``m_axi_awaddr``       out  32     ``clk_fabric``  east    burst address
``m_axi_awlen``        out  8      ``clk_fabric``  east    always 3 (4 beats)
``m_axi_awsize``       out  3      ``clk_fabric``  east    always 4 (16 bytes)
``m_axi_awburst``      out  2      ``clk_fabric``  east    always 1 (INCR)
``m_axi_awvalid``      out  1      ``clk_fabric``  east    address valid
``m_axi_awready``      in   1      ``clk_fabric``  east    address ready
``m_axi_wdata``        out  128    ``clk_fabric``  east    8 pixels, pixel i in bits 16i + 11 to 16i
``m_axi_wstrb``        out  16     ``clk_fabric``  east    always all ones
``m_axi_wlast``        out  1      ``clk_fabric``  east    last beat of a burst
``m_axi_wvalid``       out  1      ``clk_fabric``  east    data valid
``m_axi_wready``       in   1      ``clk_fabric``  east    data ready
``m_axi_bresp``        in   2      ``clk_fabric``  east    write response
``m_axi_bvalid``       in   1      ``clk_fabric``  east    response valid
``m_axi_bready``       out  1      ``clk_fabric``  east    response ready
``ahb_hsel``           in   1      ``clk_fabric``  east    slave select
``ahb_haddr``          in   12     ``clk_fabric``  east    byte address
``ahb_htrans``         in   2      ``clk_fabric``  east    transfer type
``ahb_hwrite``         in   1      ``clk_fabric``  east    write
``ahb_hsize``          in   3      ``clk_fabric``  east    transfer size
``ahb_hwdata``         in   32     ``clk_fabric``  east    write data
``ahb_hready``         in   1      ``clk_fabric``  east    bus ready
``ahb_hreadyout``      out  1      ``clk_fabric``  east    slave ready
``ahb_hrdata``         out  32     ``clk_fabric``  east    read data
``ahb_hresp``          out  1      ``clk_fabric``  east    error response
``irq``                out  1      ``clk_fabric``  east    interrupt, active high level
``scan_en``            in   1      test            south   scan shift enable
``scan_mode``          in   1      test            south   test mode, forces the PLL bypass
``scan_in``            in   16     test            south   chain inputs
``scan_out``           out  16     test            south   chain outputs
=====================  ===  =====  ==============  ======  ==========================================

In functional use ``scan_en`` and ``scan_mode`` are held low.

2 Pixel stream
==============

The stream follows AXI4-Stream. A beat is transferred on a rising edge of ``isp_clk_o`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Every row of a frame has ``IN_W`` / 4 beats, the last with ``s_axis_tlast``. The first
beat of a frame carries ``s_axis_tuser``.

``s_axis_tready`` is low while either domain is in reset, until every tile slot has been cleared after a reset, and
while the tile controller has not yet given the row two ahead of its last pass the slots that it needs. Within rows
1 and 2 it is low while the next beat can reach a tile column that the pass of row -1 or row 0 of the frame has not
yet settled (section 3.8 of the specification). In frames of one size, of any accepted width and transform, sent
back to back and without blanking, it stayed high within the fabric conditions of section 3 for each grade, in runs
of three frames. Longer runs of short frames need more of the data channel (section 3). A frame whose width or
height differs from the frame before must be held until ``FRAME_COUNT`` shows every earlier frame done (section 3).
Sent back to back instead, such a frame can stall the input for thousands of cycles.

Once ready after a reset, the block accepts and discards beats until one carries ``s_axis_tuser``, so a source that
cannot withdraw a beat is never stalled by a reset. A beat with ``s_axis_tuser`` in the middle of a frame ends that
frame as if its last row had ended and starts a new one, and sets ``STREAM_ERROR``. A row whose ``s_axis_tlast`` comes
early or late sets ``STREAM_ERROR``; the row is taken as ending at the beat that carries ``s_axis_tlast``, and beats
of a row beyond ``IN_W`` / 4 are dropped. Rows after row ``IN_H`` - 1 are discarded until the next ``s_axis_tuser``.

A frame that the next ``s_axis_tuser`` cuts within its first row holds no window, and its outcome depends on its
settings switch (section 6.1 of the specification). If the cut comes before the switch, the frame is dropped: no tile
of it is written, ``FRAME_COUNT`` does not count it, and the next frame runs with the set that the dropped frame held.
If the cut comes after the switch, the frame is written whole as fill and counted. A cut decoded in the cycle in which
the switch would be taken counts as before the switch, and the next frame waits for its own switch. The switch waits
for the last write of the frame before to leave the 16-cycle pipeline, so a frame that is cut by an ``s_axis_tuser``
beat accepted within 16 core cycles of its own, right behind another frame, is always dropped. After a frame of few
rows the switch can also wait for the drain to send the end of the frame before that one (section 6.1 of the
specification), and a later cut can then drop the frame as well. ``STREAM_ERROR`` is set in either case.

3 AXI4 write master
===================

The master writes 4-beat INCR bursts of 16-byte beats with ID 0, one burst per tile row (section 3.9 of the
specification). Address and data channels are independent: an address may lead or follow its data. At most 8 bursts
are outstanding. Responses return in order, since all bursts share one ID. A response of SLVERR or DECERR sets the
``AXI_ERROR`` event, and the burst is not repeated.

After ``rst_n`` alone the master completes the address and data of each burst whose address or first beat it has
issued, with each valid held until its handshake, and waits for its response. It drops every other burst, also the
rest of a tile that it has started, and counts none of the frames that the reset abandons (specification, section
5.2). ``fabric_rst_n`` resets the master with the rest of the fabric side, and its valid outputs fall at once.
``m_axi_bready`` is high whenever the fabric side is out of reset.

The order of two frames' writes to one address is free. Where their sets differ, an older frame's image tile
can be written after a newer frame's fill tile at the same address. A frame whose output must replace an earlier
frame's at the same addresses is started after ``FRAME_COUNT`` shows the earlier frame done, or given its own
destination.

The drain has the least margin at a frame change, from the last beat of a frame to the first beats of the next
frame's rows 1 and 2. There every open band of the ending frame completes at once, and the next frame's passes of
rows -1 and 0 need a slot in every tile column whose store column the two frames share (section 3.7 of the
specification), which the drain frees one tile at a time. Rows 1 and 2 are admitted beat by beat behind the settled
tile columns of those passes (section 3.8 of the specification).

For every accepted width and transform, ``s_axis_tready`` stayed high in runs of three frames of one size sent back
to back, from an empty tile store, while the fabric met all of the conditions below at once, with its ready
patterns at one phase against the frames. These conditions hold for short runs only, of three frames, or five of
2,048 pixels, and not at every phase of the ready patterns, as given further below. Long runs need the long-run set
given at the end of this section. The 1.2 GHz grade (specification, section 13) takes 4,800 Mpixel/s against the
same 533 MHz fabric clock, so its tiles come 13% faster and it needs a faster fabric. The
conditions of each grade are listed below. Those of the 1.2 GHz grade hold as a set, and the grade's input also
stalled at some fabrics that are better than the set in one condition, as given further below.

==================================================  ==================  ==================
Fabric condition, short runs                        1.06 GHz            1.2 GHz
==================================================  ==================  ==================
Write response latency (fabric cycles)              27 or less          24
Share of edges with ``m_axi_awready`` high          1 of 3 or more      1 of 3
Share of edges with ``m_axi_wready`` high           5 of 6 or more      11 of 12
Bursts in flight that the fabric accepts            6 or more           6
==================================================  ==================  ==================

The latency counts fabric cycles from the edge that completes a burst (its address and last data beat) to the one at
which ``m_axi_bvalid`` rises. A ready share of k of n was run as the signal high on the first k of every n fabric
edges, with both patterns counted from the same edge. The bursts in flight are those whose address the fabric has
taken and whose response it has not yet sent. The address channel carries one address for every four data beats, so
its share matters far less than that of the data channel.

The limits of the 1.06 GHz block were measured on the RTL of release 1.2 by the sustained runs at magnification
0.70 and +2 and -2 degrees (verification document, section 3.2), the corner of the transform range, at each of the 61
widths of the width set. That set holds the widths from 256 to 2,048 pixels in steps of 64 and 32 drawn widths
between them. Every run held all four conditions at their limits together. The table below gives the fewest spare
core cycles over those 122 runs, and those of the run with the fewest spare cycles (-2 degrees at 1,856 pixels) with
one condition at a time one step past its limit. A negative figure is a stall, and a stall of N edges reads 1 - N.

===========================================  ==============  ==============  ===========
Fabric                                       Frame change    Within frames   Ready drops
===========================================  ==============  ==============  ===========
All four limits, fewest of 122 runs          1               3               0
Latency 28                                   -12             55              13
``m_axi_awready`` on 1 of 4 edges            -44             19              45
``m_axi_wready`` on 3 of 4 edges             -60             24              61
5 bursts in flight                           -134            -1,948          2,185
===========================================  ==============  ==============  ===========

The set of the 1.2 GHz grade was found in the same way on the grade's sources, from the make target's runs at 1.2
GHz (run record ``40_sustained_gdc_1200``). With the set of the 1.06 GHz block, 21 of the 122 runs stalled, by up to
1,155 edges at 1,792 pixels and -2 degrees, and so did both runs of five 2,048-pixel frames. The share of
``m_axi_wready`` bounds the drain's rate, and the five 2,048-pixel frames at +2 degrees still stalled with it on 7
of 8 edges and every other condition ideal. The grade's set keeps the address share and the bursts in flight of the
1.06 GHz block. The table below gives its fewest spare cycles over the 122 runs, and those of the run with the
fewest spare cycles, again -2 degrees at 1,856 pixels, with one condition at a time one step past the set.

===========================================  ==============  ==============  ===========
Fabric, 1.2 GHz grade                        Frame change    Within frames   Ready drops
===========================================  ==============  ==============  ===========
The grade's set, fewest of 122 runs          11              6               0
Latency 25                                   -18             44              19
``m_axi_awready`` on 1 of 4 edges            -32             33              33
``m_axi_wready`` on 7 of 8 edges             -18             44              19
5 bursts in flight                           -133            -3,370          3,666
===========================================  ==============  ==============  ===========

At 1.2 GHz the input keeps few spare cycles even with an ideal slave, 9 within frames at 256 pixels and -2 degrees
against 17 at 1.06 GHz, and where the ready patterns fall against the drain's bursts then decides short stalls. The
runs below lie inside the grade's set in every condition and stalled. Latency 20 with the rest of the set kept
spare cycles in all 122 runs. The 1.06 GHz block kept spare cycles in all 122 runs with ``m_axi_wready`` on 11 of
12 edges and on 15 of 16 edges, every other condition ideal.

=====================================================  ==================  ===========  =======================
Fabric, 1.2 GHz grade                                  Run                 Ready drops  Fewest spare
=====================================================  ==================  ===========  =======================
The grade's set with latency 0, 8, 12 or 16            -2 deg, 1,856 px    20           -19 at a frame change
``m_axi_wready`` on 11 of 12 edges, otherwise ideal    -2 deg, 1,856 px    20           -19 at a frame change
``m_axi_wready`` on 15 of 16 edges, otherwise ideal    -2 deg, 256 px      13           -12 within frames
The grade's set with 7 bursts in flight or no limit    +2 deg, 332 px      6            -5 within frames
The grade's set with ``m_axi_awready`` on every edge   +2 deg, 332 px      6            -5 within frames
The loaded set, latency 24 and 11 of 12 edges          +2 deg, 332 px      6            -5 within frames
=====================================================  ==================  ===========  =======================

The sets above hold at the phase of the ready patterns and at the start of the fabric clock of those runs, and not at
every phase or start. The same short runs at every phase of the patterns against the frames, 6 at 1.06 GHz and 12 at
1.2 GHz (``make bench-phases``, ``make grade-bench-phases``), and runs with the image at the grid's corner at every
phase and at many starts of the fabric clock 0.0173 ns apart (``make bench-corners``, ``make grade-bench-corners``)
stalled as listed below (run records ``48_ready_phases`` and ``51_corner_runs``). Every other width and transform of
the width set kept spare cycles. The phases and clock starts that were run do not bound the stall, so a longer one
can occur within the sets. No data is lost in any of them, and the throughput stays at 4,238 Mpixel/s or more (4,796
for the grade).

=============================================  ========  =======  ===============  =============  =============
Run, three frames of one size                  Grade     Latency  Runs that stall  Longest stall  Drop cycles
                                                                                   (core cycles)  in a run
=============================================  ========  =======  ===============  =============  =============
1,856 pixels, -2 degrees                       1.06 GHz  27       2 of 6           1              1
1,860 pixels, -2 degrees                       1.06 GHz  27       1 of 6           1              1
1,728 at the grid's corner, -2 degrees         1.06 GHz  27       260 of 582       44             50
1,728 at the grid's corner, -2 degrees         1.06 GHz  26       541 of 582       44             44
256 x 80 at the grid's corner, +2 degrees      1.06 GHz  27       518 of 582       8              8
256 x 80 at the grid's corner, +2 degrees      1.06 GHz  26       291 of 582       8              8
1,856 pixels, -2 degrees                       1.2 GHz   24       5 of 12          30             30
1,860 pixels, -2 degrees                       1.2 GHz   24       2 of 12          30             30
1,728 at the grid's corner, -2 degrees         1.2 GHz   24       1,164 of 1,164   57             85
1,796 at the grid's corner, -2 degrees         1.2 GHz   24       107 of 288       8              8
260 x 80 at the grid's corner, +2 degrees      1.2 GHz   24       26 of 288        9              9
=============================================  ========  =======  ===============  =============  =============

The sets above hold for short runs, which start on an empty tile store. In a long run of frames of one size the
drain must also write each frame's grid, on average, within the time that the frame's input takes. It writes the
whole output grid of every frame, and each 32 x 4 tile is 16 beats of 128 bits on the W channel, so the W channel
must take a beat on the share S of fabric edges given below. ``T_core`` is 943.4 ps at 1.06 GHz and 833.3 ps at 1.2
GHz, and 1,876 ps is the period of the 533 MHz fabric clock.

::

    S = 16 x OUT_TCOLS x OUT_BANDS x 1,876 ps / (IN_H x IN_W / 4 x T_core)

The fabric takes no more beats than its share of edges with ``m_axi_wready`` high, and no more than 4B / (L + 3) a
fabric cycle with B bursts in flight and latency L, because each burst holds its place for at least L + 3 cycles.
Both must exceed S. Where either falls short, the drain's backlog grows in every frame, and the input stalls once the
backlog reaches about 4,000 beats (250 tiles). The table below gives S for the frames of the long runs, at
magnification 0.70 and +-2 degrees, with the drain's time at one beat a fabric cycle and the input time.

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

S rises as frames get shorter, and it is highest near 1,792 pixels, whose grid is 40 tile columns wide without
clipping. Of the 80-row frames of the width set, those of 1,792 pixels need the most at both grades. At 1.2 GHz the
80-row frames of eight widths of the set, from 1,600 to 1,860 pixels, need more than 100%, and no fabric can hold a
long run of them. Every width of the set needs 100% or less from 69 rows at 1.06 GHz and from 87 rows at 1.2 GHz, and
less than 23 of 24 edges (95.8%) from 75 and 98 rows. Idle cycles between frames count as input time in the formula,
but no run had them.

The runs bear the formula out. At 1.06 GHz, twelve 2,048 x 80 frames stalled from the seventh frame with
``m_axi_wready`` on 4 of 5 edges and every other condition ideal, and in the same way at the short-run set, whose
latency of 27 with 6 bursts in flight allows 4 x 6 / 30 = 80%. With ``m_axi_wready`` on 5 of 6 edges alone (83.3%
against an S of 83.9%) the backlog grows by 115 beats a frame. A run of twelve frames then kept spare cycles, and
a run of 50 stalled from the 36th frame. With 6 of 7 edges alone the frames kept spare cycles. At 1.2 GHz the same
frames stalled from the eighth frame at latency 24 with both ready signals on 11 of 12 edges, and from the sixth at
the grade's short-run set (88.9% by the bound on bursts), and kept spare cycles with ``m_axi_wready`` on 19 of 20 or
23 of 24 edges alone. Latency can cost more than the bound shows: with 23 of 24 edges, latency 24 and no limit on
bursts, the grade's input stalled from the eleventh frame.

The long-run set below holds for both grades and was measured as a set. It lies within the short-run conditions of
the 1.06 GHz block, and at both grades it kept spare cycles in the 122 runs of the width set and in both runs of five
2,048-pixel frames (run record ``44_long_runs``).

==================================================  ==================  ==================
Fabric condition, long runs                         1.06 GHz            1.2 GHz
==================================================  ==================  ==================
Write response latency (fabric cycles)              20                  20
Share of edges with ``m_axi_awready`` high          1 of 3              1 of 3
Share of edges with ``m_axi_wready`` high           23 of 24            23 of 24
Bursts in flight that the fabric accepts            6                   6
==================================================  ==================  ==================

The twelve-frame runs of the sustained make targets, at +2 and -2 degrees, gave the figures below: the fewest spare
core cycles at a frame change and within frames, or the first frame that stalled and the ready drops of the worse
angle. The runs marked as trials were made outside the targets.

=============  ======================  ====================================  ====================================
Frame          Fabric                  1.06 GHz                              1.2 GHz
=============  ======================  ====================================  ====================================
2,048 x 80     long-run set            282 / 312                             199 / 259
1,792 x 80     long-run set            170 / 240                             stall from frame 5, 23,889 (trial)
1,792 x 80     ideal slave             not run                               stall from frame 8, 8,086
2,048 x 160    long-run set            288 / 312                             218 / 293
1,792 x 160    long-run set            not run                               85 / 102
2,048 x 320    long-run set            288 / 312                             218 / 293
2,048 x 80     short-run set           stall from frame 7, 10,467            stall from frame 6, 18,267
=============  ======================  ====================================  ====================================

At 1.06 GHz no 80-row frame of the width set needs more than the 92.3% of 1,792 pixels, which the long-run set
held. At 1.2 GHz a long run of 2,048 x 80 frames needs the W channel to take a beat on 95% of fabric edges, which the
long-run set gives with less than 1% to spare and the grade's short-run set does not give. Long runs of frames whose
S exceeds 100% stall at 1.2 GHz even with an ideal slave, as the 1,792 x 80 frames did. A system that streams frames
of one size back to back at 1.2 GHz must therefore give the W channel a beat on more than S of the fabric edges, at
the latency and bursts of the long-run set, and keep S under 100%, which at every width of the width set takes
frames of at least 87 rows.

Frames whose size changes from one frame to the next are not covered by these limits. For them the source must
hold the first beat of a frame whose ``IN_W`` or ``IN_H`` differs from that of the frame before until ``FRAME_COUNT``
(or the ``FRAME_DONE`` event) shows every earlier frame done. Frames of the same size as the frame before go back to
back as above. The held frame then starts on an empty tile store, as the first frame after a reset does, and its input
does not stall within the fabric conditions above. The hold lasts from the last beat of the frame before until its
last tiles are written. In the runs below it was at most 22,465 core cycles (21.2 us), at 2,048 pixels around a
2-row frame with the fabric at its limits, and at most 12,553 core cycles where 2,048-pixel and narrower frames
alternate.

Two orders of such frames were run, each of five frames of 80 rows at magnification 0.70 and +2 and -2 degrees, at
each of the 29 widths from 256 to 2,048 pixels in steps of 64, with an ideal slave, with latency 24 and both ready
signals on 11 of 12 edges (the loaded set), and at the limits above. In ``wide_after_narrow`` a 2,048-pixel frame
follows each frame of the given width and passes from store column 39 to 0. In ``short_between_narrow`` a 2-row frame
lies between two frames of the given width. The table below gives the runs that stalled and the fewest spare cycles
of the 58 runs of each row (at a frame change and within frames), back to back and with the hold. A negative figure
is a stall.

========================  ==========  ==============  =====================  ==============  =====================
Frames                    Fabric      Back to back,   Back to back,          Held, stalled   Held, fewest spare
                                      stalled         fewest spare
========================  ==========  ==============  =====================  ==============  =====================
``wide_after_narrow``     ideal       26 of 58        -132 / -4,535          0 of 58         34 / 17
``wide_after_narrow``     loaded      30 of 58        -154 / -5,881          0 of 58         34 / 17
``wide_after_narrow``     limits      53 of 58        -182 / -7,711          0 of 58         34 / 17
``short_between_narrow``  ideal       58 of 58        -576 / -11,111         0 of 58         34 / 17
``short_between_narrow``  loaded      58 of 58        -1,337 / -15,137       0 of 58         34 / 17
``short_between_narrow``  limits      58 of 58        -6,393 / -18,753       0 of 58         34 / 17
========================  ==========  ==============  =====================  ==============  =====================

Back to back, ``wide_after_narrow`` stalls with an ideal slave at every width up to 1,024 pixels, and at the limits
at every width up to 1,920 pixels. ``short_between_narrow`` stalls at every width. The stalls are a listed miss of
the RTL of release 1.2, for which the hold is the stated rule. A fixed gap ahead of each such frame is not enough at
every width: with 4,000 idle core cycles, 34 of 232 runs at the ideal and limit sets still stalled, among them every
``short_between_narrow`` run from 1,472 pixels up at the limits (run record ``33_size_change``). The traces of the earlier runs give the causes
below, none of which the hand-off order can remove.

- A narrow frame right behind a 2,048-pixel frame. The wide frame leaves two done slots in most of its 40 store
  columns, and the narrow frame's N tile columns lie in the store columns of its lowest tile columns. Its first rows
  need about 2N of those slots, which the drain frees at one tile per 16 fabric cycles (31.8 core cycles), about 64N
  core cycles against about 34N for its first three rows. At 640 pixels (N = 14) row 2 waits for them.
- A 2,048-pixel frame behind a narrow frame. It takes the tag of the 2,048-pixel frame two before it, and its tiles
  wait until that frame is done (specification, section 3.9). That frame's fill tiles below the image, most of its 527
  fill tiles of 1,080, are written only after its end-of-frame message, and at 640 pixels the narrow frame between
  them lasts 12,800 core cycles, less than that fill and the narrow frame's own tiles take. The new frame's row 5 or
  6 then waits for a short column that the drain cannot serve.
- A frame behind a 2-row frame. Its settings switch waits for the end-of-frame message of the frame before the 2-row
  frame (specification, section 6.1), which goes only once the drain has taken every done slot of that frame, so
  row 1 waits for the drain. A 2-row frame still has a full output grid (40 x 14 tiles at 2,048 pixels and +-2
  degrees, mostly fill), which takes the drain about 17,800 core cycles at its full rate against 1,024 cycles of
  input. The stalls of the wider frames of this order were not traced beyond that count.

4 AHB-Lite slave
================

The slave takes 32-bit transfers (``ahb_hsize`` = 2) on word addresses. A NONSEQ or SEQ transfer with ``ahb_hsel`` and
``ahb_hready`` high is taken in its address phase. Reads have no wait states. A write completes in one data phase,
except a write to ``COMMIT`` or ``PLL_CFG`` while the previous transfer of that register is unacknowledged, which
holds ``ahb_hreadyout`` low until the acknowledge (about 10 cycles of ``clk_ref`` for ``PLL_CFG`` and a few core
cycles for ``COMMIT``, longer from an accepted ``s_axis_tuser`` beat until the new frame's settings switch). While
``rst_n`` holds the hand-off in reset, such a write does not wait (section 6). A transfer of another size gets a
two-cycle ERROR response and changes nothing. Addresses that no register uses read as zero and ignore writes.
``ahb_hreadyout`` is low throughout fabric reset.

5 Registers
===========

The registers are listed below by offset. Reserved bits read as zero.

======  ===============  ======  ===========  ==================================================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ==================================================================
0x000   ``ID``           RO      0x4744_0204  block code 0x4744, version in bits 15:8, grade in bits 7:4, ``LANES`` in bits 3:0
0x004   ``CTRL``         RW      0x0000_0000  bit 0 ``IRQ_DONE_EN``, bit 1 ``IRQ_ERROR_EN``
0x008   ``STATUS``       RO      --           bit 0 ``BUSY``, bit 1 ``COMMIT_PENDING``, bit 2 ``PLL_PENDING``, bit 3 ``PLL_LOCK``, bit 4 ``CORE_READY``
0x00C   ``EVENT``        W1C     0x0000_0000  bit 0 ``FRAME_DONE``, bit 1 ``AXI_ERROR``, bit 2 ``COEF_ERROR``, bit 3 ``BANK_CONFLICT``, bit 4 ``STREAM_ERROR``, bit 5 ``SLOT_MISS``
0x010   ``FRAME_COUNT``  RO      0x0000_0000  bits 15:0 frames done since fabric reset, wrapping
0x020   ``IN_SIZE``      set     0x0600_0800  bits 11:0 ``IN_W``, bits 27:16 ``IN_H``
0x024   ``OUT_SIZE``     set     0x00F0_0028  bits 5:0 ``OUT_TCOLS``, bits 25:16 ``OUT_BANDS``
0x030   ``FWD_A``        set     0x0000_A000  bits 17:0, A
0x034   ``FWD_B``        set     0x0000_0000  bits 17:0, B
0x038   ``FWD_C``        set     0x0000_0000  bits 27:0, C
0x03C   ``FWD_D``        set     0x0000_0000  bits 17:0, D
0x040   ``FWD_E``        set     0x0000_A000  bits 17:0, E
0x044   ``FWD_F``        set     0x0000_0000  bits 27:0, F
0x050   ``INV_P``        set     0x0001_999A  bits 19:0, P
0x054   ``INV_Q``        set     0x0000_0000  bits 19:0, Q
0x058   ``INV_R``        set     0x0000_0000  bits 31:0, R
0x05C   ``INV_S``        set     0x0000_0000  bits 19:0, S
0x060   ``INV_T``        set     0x0001_999A  bits 19:0, T
0x064   ``INV_W``        set     0x0000_0000  bits 31:0, W
0x070   ``DST_BASE``     set     0x0000_0000  bits 31:6 destination of tile (0, 0), 64-byte aligned
0x074   ``DST_STRIDE``   set     0x0000_0A00  bits 15:6 bytes between output rows, multiple of 64
0x078   ``FILL``         set     0x0000_0000  bits 11:0 value of output pixels that no window writes
0x07C   ``COMMIT``       WO      --           any write commits the set registers (section 6 of the specification), reads as zero
0x080   ``PLL_CFG``      RW      0x0000_0535  bits 6:0 ``FBDIV`` (53), bits 11:8 ``REFDIV`` (5), bit 16 ``BYPASS``
======  ===============  ======  ===========  ==================================================================

The set registers (marked "set") read back the last value written. Their reset values form a valid set: a 2,048 x
1,536 input scaled by 0.625 onto a 1,280 x 960 grid, destination 0, stride 2,560 bytes, fill 0. That set is also the
committed copy after fabric reset. Coefficient fields are sign-extended on read.

``BUSY`` is high from an accepted ``s_axis_tuser`` beat until the frame is done. It is also high while ``rst_n`` is
asserted and while the core clears its slots after a reset, until ``CORE_READY`` is set. Between the release of a
reset and the start of that clear, which waits for PLL lock, ``BUSY`` can read 0, so software waits for ``CORE_READY``
after a reset. ``COMMIT_PENDING`` and ``PLL_PENDING`` are high while a transfer of that register is unacknowledged.
``PLL_LOCK`` is the synchronized lock. ``CORE_READY`` is high when the core domain is out of reset and has cleared its
slots.

``irq`` is high while (``FRAME_DONE`` and ``IRQ_DONE_EN``) or (any of bits 5:1 of ``EVENT`` and ``IRQ_ERROR_EN``).
Events from the core side (``BANK_CONFLICT``, ``STREAM_ERROR``, ``SLOT_MISS``) set their ``EVENT`` bit once for
every frame in which they occur, a frame counting from its accepted ``s_axis_tuser`` beat, which may itself raise an
event. Each kind is reported at most once per frame, a few fabric cycles after the beat that raised it. A reset of
either domain sets no core event bit.

The block has two revisions, told apart by the version field of ``ID``, and two grades, told apart by its grade
field. The reset values in the table above and the event behaviour above are those of version 2 at the 1.06 GHz
grade. The levels differ in ``ID`` and in the reset value of ``PLL_CFG``, as listed below. Every level carries
the repairs of the specification, section 15.

===============  ========  ==========  ============  ============  ===============================
Level            Version   Core clock  ``ID``        ``PLL_CFG``   PLL setting after reset
===============  ========  ==========  ============  ============  ===============================
``gdc``          1         1.06 GHz    0x4744_0104   0x0000_0535   100 MHz x 53 / 5 = 1,060 MHz
``gdc_eco1``     2         1.06 GHz    0x4744_0204   0x0000_0535   100 MHz x 53 / 5 = 1,060 MHz
``gdc_1200``     2         1.2 GHz     0x4744_0214   0x0000_053C   100 MHz x 60 / 5 = 1,200 MHz
``gdc_compact``  2         1.06 GHz    0x4744_0204   0x0000_0535   100 MHz x 53 / 5 = 1,060 MHz
===============  ========  ==========  ============  ============  ===============================

On the 1.2 GHz grade the PLL pins hold 60/5 from the first reference edge through every reset, so the PLL locks once
after power-on and never at 53/5. Each grade is timed only at the clock of its reset setting, so software must not
program a faster one.

Version 1 (``gdc``, and releases 1.0 to 1.3) reads 0x4744_0104, and reports a core event on the rising edge of a
level that stays high until the next accepted ``s_axis_tuser`` beat. When that beat raises the event that the frame before had raised, the level does not fall, so
version 1 does not report that frame's event, whether or not software cleared the bit in between.

6 Requests that meet
====================

The outcome of every case in which two requests meet on one address or resource is given below.

================================================  ==================================================================
Case                                              Outcome
================================================  ==================================================================
Write to ``COMMIT`` while a commit is pending     waits (``ahb_hreadyout`` low) until the acknowledge, then commits the set as it is then
Write to ``PLL_CFG`` while its transfer pends     waits until the acknowledge, then starts a new transfer
Write to ``COMMIT`` or ``PLL_CFG`` and ``rst_n``  a write while ``rst_n`` is asserted, or in the two fabric cycles after its release, completes at once and replaces the copy that is sent when the reset ends
Write to a set register while a commit pends      completes at once; the committed copy in flight is not changed
Commit during a frame                             acknowledged when the core holds it, except from a frame's ``s_axis_tuser`` to its settings switch; takes effect at the next frame
Two commits before a frame starts                 the newer pending set replaces the older one; the frame uses the newer
Refused commit                                    ``COEF_ERROR`` set, committed copy unchanged, nothing sent
Two lanes on one bank in one cycle                the lower lane is written, the other dropped, ``BANK_CONFLICT`` set
Slot clear and lane write on one bank             the lane write goes first, the clear waits for a free cycle
Line-buffer read and write in one cycle           different addresses (the write lags the read by one beat), except after a row of one beat, a ``STREAM_ERROR`` case, when the read of the next row's first beat returns undefined data
``s_axis_tuser`` in a frame's first row           the cut frame is dropped before its settings switch and written as fill after it (section 2), ``STREAM_ERROR`` set
Lane write with no slot for its band              dropped before the banks are assigned, ``SLOT_MISS`` set, no bank taken from another lane
``EVENT`` write-one-to-clear and a new event      the new event wins and the bit stays set
AXI response SLVERR or DECERR                     ``AXI_ERROR`` set, the frame continues, no retry
Access in the first cycle after a reset ends      AHB: served normally once ``ahb_hreadyout`` is high; stream: ``s_axis_tready`` stays low until slots are clear
================================================  ==================================================================

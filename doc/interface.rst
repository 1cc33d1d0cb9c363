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
yet settled (section 3.8 of the specification). In normal frames of 2,048-pixel rows, back to back and without
blanking, it stays high within the fabric conditions of section 3, which also gives the narrower rows that still
stall once after a frame change.

Once ready after a reset, the block accepts and discards beats until one carries ``s_axis_tuser``, so a source that
cannot withdraw a beat is never stalled by a reset. A beat with ``s_axis_tuser`` in the middle of a frame ends that
frame as if its last row had ended and starts a new one, and sets ``STREAM_ERROR``. A row whose ``s_axis_tlast`` comes
early or late sets ``STREAM_ERROR``; the row is taken as ending at the beat that carries ``s_axis_tlast``, and beats
of a row beyond ``IN_W`` / 4 are dropped. Rows after row ``IN_H`` - 1 are discarded until the next ``s_axis_tuser``.

A frame that the next ``s_axis_tuser`` cuts within its first row holds no window, and its outcome depends on its
settings switch (section 6.1 of the specification). If the cut comes before the switch, the frame is dropped: no
tile of it is written, ``FRAME_COUNT`` does not count it, and the next frame runs with the set that the dropped frame
held. If the cut comes after the switch, the frame is written whole as fill and counted. The switch waits for the last
write of the frame before to leave the 16-cycle pipeline, so a frame cut within its first 16 beats right behind
another frame is always dropped. After a frame of few rows the switch can also wait for the drain to send the end of
the frame before that one (section 6.1 of the specification), and a cut then drops the frame later than 16 beats. ``STREAM_ERROR`` is set in either case.

3 AXI4 write master
===================

The master writes 4-beat INCR bursts of 16-byte beats with ID 0, one burst per tile row (section 3.9 of the
specification). Address and data channels are independent: an address may lead or follow its data. At most 8 bursts
are outstanding. Responses return in order, since all bursts share one ID. A response of SLVERR or DECERR sets the
``AXI_ERROR`` event; the burst is not repeated. After ``rst_n`` alone the master completes the address and data of any burst whose address or first beat it has
issued, waits for its responses, and only then drops its pending tiles. ``fabric_rst_n`` resets the master with the
rest of the fabric side, and its valid outputs fall at once. ``m_axi_bready`` is high whenever the fabric side is out
of reset.

The drain has the least margin at a frame change, from the last beat of a frame to the first beats of the next
frame's rows 1 and 2. There every open band of the ending frame completes at once, and the next frame's passes of
rows -1 and 0 need a slot in every tile column whose store column the two frames share (section 3.7 of the
specification), which the drain frees one tile at a time. Rows 1 and 2 are admitted beat by beat behind the settled
tile columns of those passes (section 3.8 of the specification).

The conditions below keep the sustained runs at magnification 0.70 and +-2 degrees with 2,048-pixel rows
(verification document, section 3.2) and the ``rotated`` frames as fast as with an ideal slave, which is always ready
and answers at once. Each condition was varied alone with the others ideal. The latency counts fabric cycles from the
edge that completes a burst (its address and last data beat) to the one at which ``m_axi_bvalid`` rises. The ready
share is that of edges with both ``m_axi_awready`` and ``m_axi_wready`` high, taken from the steps 1 of 2, 2 of 3,
3 of 4, 5 of 6, 7 of 8, 11 of 12, 15 of 16 and 31 of 32, with both channels ready on the same edges. A limit on bursts
accepted and not yet answered matters only together with the latency, so it is given for three latencies.

==============================================  ====================  ====================
Fabric condition                                At a frame change     Elsewhere
==============================================  ====================  ====================
Write response latency (fabric cycles)          36 or less            30 or less
Share of edges with both ready signals high     3 of 4                5 of 6
Bursts not yet answered, at latency 8           2                     2
Bursts not yet answered, at latency 16          4                     4
Bursts not yet answered, at latency 24          5                     6
==============================================  ====================  ====================

One step beyond each limit stalled the input. The table below gives the fewest spare core cycles at each limit and
the stall one step beyond it, with the run that decides it. Every limit of the column "elsewhere" is set by row 3 or
4 of the next frame, which waits for the pass of row 1 just after the frame change.

==============================  ===============  ==================  ==========================  ===================
Condition                       Limit            Spare at the limit  One step beyond             Stall, ready drops
==============================  ===============  ==================  ==========================  ===================
Latency, frame change           36               5 (-2 degrees)      37                          16, 364 (-2)
Latency, elsewhere              30               7 (-2 degrees)      31                          30, 30 (-2)
Ready share, frame change       3 of 4           26 (-2 degrees)     2 of 3                      50, 517 (-2)
Ready share, elsewhere          5 of 6           42 (+2 degrees)     3 of 4                      95, 159 (-2)
Bursts at latency 8             2                22 (-2 degrees)     1                           36,789, 53,689 (-2)
Bursts at latency 16            4                159 (-2 degrees)    3                           231, 342 (+2)
Bursts at latency 24, change    5                80 (-2 degrees)     4                           95, 3,424 (-2)
Bursts at latency 24, elsewhere 6                181 (-2 degrees)    5                           34, 34 (-2)
==============================  ===============  ==================  ==========================  ===================

The ``sustained_small`` run never stalled, up to latency 40, ready on 1 of 2 edges, or 1 burst in flight at latency
24. These limits were measured on the RTL of commit 137d47a, the ``rotated`` frames on that of commit da12e52, where
they kept more margin than the 0.70 runs and set none of the limits. Conditions within every limit can add up, so a
combination must be run as a whole. Latency 24 with both ready signals on 11 of 12 edges, the make target's set,
left 174 spare cycles at +2 degrees and 180 at -2 degrees, the fewest over the frame changes and the rows.

Narrower rows give the drain fewer cycles between a frame's end and the first rows of the next, and consecutive
frames of more than 40 tile columns together share store columns (section 3.7 of the specification). The fewest
spare cycles, in three frames of 80 rows each at magnification 0.70 and +2 / -2 degrees, are given below for an ideal
slave and for the make target's set (latency 24, both ready signals on 11 of 12 edges). A negative figure is a
stall, and a stall of N edges reads 1 - N.

=========  ============  =====================  =====================  =====================  =====================
``IN_W``   Tile grid     Row 1, ideal           Row 2, ideal           Other rows, ideal      Loaded set: fewest
                                                                                              spare, +2 / -2
=========  ============  =====================  =====================  =====================  =====================
256        6 x 16        32 / 30                36 / 34                18 / 17                11 / 14
384        9 x 17        64 / 60                68 / 64                26 / 38                -47 / 38
512        12 x 18       96 / 90                100 / 94               -4 / 62                -31 / 62
576        13 x 18       112 / 106              116 / 110              73 / 72                -9 / 72
768        17 x 19       160 / 150              164 / 154              109 / 109              33 / 109
1,024      23 x 21       224 / 212              228 / 216              28 / 154               15 / 154
1,280      28 x 22       268 / 233              292 / 275              93 / 188               59 / 126
1,536      34 x 24       313 / 271              233 / 280              91 / 128               67 / 103
1,792      40 x 26       295 / 255              187 / 148              127 / 95               35 / -13
2,048      40 x 27       358 / 314              314 / 248              191 / 221              174 / 180
=========  ============  =====================  =====================  =====================  =====================

Widths from 256 to 2,048 pixels in steps of 64 were run. With an ideal slave only one of them stalled: 5 core
cycles in row 6 after a frame change at 512 pixels and +2 degrees. With the loaded set, rows of 384, 448, 512 and 576
pixels at +2 degrees stall once after a frame change, by up to 48 cycles in row 6, and rows of 1,792 pixels at -2
degrees by 21 cycles in rows 3 and 4 (4,231 to 4,240 Mpixel/s). There the drain, which writes a tile every 17.5
fabric cycles at 11 of 12 ready edges, is still writing the ending frame's last bands when the new frame's top bands,
which hold few pixels and complete within its first rows, are done, and a tile column whose two slots hold a done
and a filling band waits for the next. The fabric limits of the first table were measured with 2,048-pixel rows only.

4 AHB-Lite slave
================

The slave takes 32-bit transfers (``ahb_hsize`` = 2) on word addresses. A NONSEQ or SEQ transfer with ``ahb_hsel`` and
``ahb_hready`` high is taken in its address phase. Reads have no wait states. A write completes in one data phase,
except a write to ``COMMIT`` or ``PLL_CFG`` while the previous transfer of that register is unacknowledged, which
holds ``ahb_hreadyout`` low until the acknowledge (about 10 cycles of ``clk_ref`` for ``PLL_CFG`` and a few core
cycles for ``COMMIT``, longer from an accepted ``s_axis_tuser`` beat until the new frame's settings switch). A transfer of another size gets a two-cycle ERROR
response and changes nothing. Addresses that no register uses read as zero and ignore writes. ``ahb_hreadyout`` is low
throughout fabric reset.

5 Registers
===========

The registers are listed below by offset. Reserved bits read as zero.

======  ===============  ======  ===========  ==================================================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ==================================================================
0x000   ``ID``           RO      0x4744_0104  block code 0x4744, version 1, ``LANES`` in bits 3:0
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
0x07C   ``COMMIT``       WO      --           any write commits the set registers (section 6 of the specification)
0x080   ``PLL_CFG``      RW      0x0000_0535  bits 6:0 ``FBDIV`` (53), bits 11:8 ``REFDIV`` (5), bit 16 ``BYPASS``
======  ===============  ======  ===========  ==================================================================

The set registers (marked "set") read back the last value written. Their reset values form a valid set: a 2,048 x
1,536 input scaled by 0.625 onto a 1,280 x 960 grid, destination 0, stride 2,560 bytes, fill 0. That set is also the
committed copy after fabric reset. Coefficient fields are sign-extended on read.

``BUSY`` is high from an accepted ``s_axis_tuser`` beat until the frame is done. ``COMMIT_PENDING`` and
``PLL_PENDING`` are high while a transfer of that register is unacknowledged. ``PLL_LOCK`` is the synchronized lock.
``CORE_READY`` is high when the core domain is out of reset and has cleared its slots.

``irq`` is high while (``FRAME_DONE`` and ``IRQ_DONE_EN``) or (any of bits 5:1 of ``EVENT`` and ``IRQ_ERROR_EN``).
Events from the core side (``BANK_CONFLICT``, ``STREAM_ERROR``, ``SLOT_MISS``) are sticky in the core until the next
accepted ``s_axis_tuser`` beat and set the ``EVENT`` bit on the rising edge of their synchronized level, so each kind
is reported at most once per frame.

6 Requests that meet
====================

The outcome of every case in which two requests meet on one address or resource is given below.

================================================  ==================================================================
Case                                              Outcome
================================================  ==================================================================
Write to ``COMMIT`` while a commit is pending     waits (``ahb_hreadyout`` low) until the acknowledge, then commits the set as it is then
Write to ``PLL_CFG`` while its transfer pends     waits until the acknowledge, then starts a new transfer
Write to a set register while a commit pends      completes at once; the committed copy in flight is not changed
Commit during a frame                             acknowledged when the core holds it, except from a frame's ``s_axis_tuser`` to its settings switch; takes effect at the next frame
Two commits before a frame starts                 the newer pending set replaces the older one; the frame uses the newer
Refused commit                                    ``COEF_ERROR`` set, committed copy unchanged, nothing sent
Two lanes on one bank in one cycle                the lower lane is written, the other dropped, ``BANK_CONFLICT`` set
Slot clear and lane write on one bank             the lane write goes first, the clear waits for a free cycle
Line-buffer read and write in one cycle           different addresses (the write lags the read by one beat), except after a row of one beat, a ``STREAM_ERROR`` case, when the read of the next row's first beat returns undefined data
``s_axis_tuser`` in a frame's first row           the cut frame is dropped before its settings switch and written as fill after it (section 2), ``STREAM_ERROR`` set
Lane write with no slot for its band              dropped, ``SLOT_MISS`` set
``EVENT`` write-one-to-clear and a new event      the new event wins and the bit stays set
AXI response SLVERR or DECERR                     ``AXI_ERROR`` set, the frame continues, no retry
Access in the first cycle after a reset ends      AHB: served normally once ``ahb_hreadyout`` is high; stream: ``s_axis_tready`` stays low until slots are clear
================================================  ==================================================================

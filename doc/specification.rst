==========================================
Hallstatt-GDC Streaming Affine Warp Engine
==========================================

1 Design
========

Hallstatt-GDC warps a camera frame onto the grid of a thermal sensor as the frame streams in. The ISP delivers four
12-bit pixels per core cycle on an AXI4-Stream. Each of four lanes takes one 2x2 window of the input, forward-maps its
four corners, picks the one integer output position that the mapped window can cover, maps that position back, and
interpolates it bilinearly from the window. The result is written into on-chip output banks that hold 32x4-pixel
tiles. Finished tiles are written to memory through a 128-bit AXI4 write master on the fabric clock. Software sets the
transform, the frame geometry and the PLL through a 32-bit AHB-Lite slave.

The method is the interpolate-before-buffering mapping of the reference paper ("Affine transformation FPGA implementation
with interpolation before buffering", section 3). The paper's six modules (corner coordinates, forward mapping,
coordinate selection, inverse mapping, sliding window and bilinear interpolation) appear in every lane, with two
changes: the forward map is stepped by accumulators instead of multipliers, and the coordinate selection nominates a
point with a guard band, while the inverse map alone decides which window owns it (section 3.4).

The block is one flat ASAP7 level, ``gdc``, with top module ``gdc_top``. It holds 24 SRAM macros
(``fakeregfile_128x64``), one PLL macro (``pll_core``, instance ``u_pll``) and 75,361 standard cells after synthesis
of its sources with the repairs of section 15. Section 2.1 lists the cells of the frozen RTL by unit.

The main figures are listed below.

=========================================  ===========================================
Item                                       Value
=========================================  ===========================================
Core clock ``clk_core``                    1.06 GHz (943 ps), from the PLL, 100 MHz x 53 / 5
Fabric clock ``clk_fabric``                533 MHz (1,876 ps), asynchronous
Reference clock ``clk_ref``                100 MHz
Lanes (``LANES``)                          4
Input                                      4 pixels of 12 bits per core cycle, rows of 256 to 2,048 pixels
Throughput                                 4,240 Mpixel/s sustained
Output grid                                up to 1,280 pixels (40 tile columns) by 2,048 rows
Output tile                                32 x 4 pixels, 16-bit containers, 256 bytes
Magnification                              at most 0.70, rotation within +-2 degrees
Latency, input register to bank write      16 core cycles (limit 18)
Memories                                   24 x fakeregfile_128x64 (4 line buffer, 20 output banks)
=========================================  ===========================================

2 Lane count
============

The lane count ``LANES`` (package ``gdc_pkg``) sizes the stream width (12 x ``LANES`` data bits), the line-buffer word
(``LANES`` pixels) and the number of ``warp_lane`` copies. The requirements accept 3 to 5 lanes. Three lanes are
excluded: 4 macros x 128 words x 3 pixels hold 1,536 pixels, short of the 2,048-pixel row, and the throughput would be
3,180 Mpixel/s. Five lanes fit the same four banks, because five windows span at most 3.62 output columns. The lane
count is set by the cell count of the first synthesis at ``LANES`` = 4, and becomes 5 only if that brings the count
nearer 50,000. The macro count is 24 for either value. The first synthesis gave 68,226 cells (run record
``01_synthesis_first``), so ``LANES`` stays at 4, the smallest value that meets the throughput.

2.1 Cells by unit
-----------------

The plan gave about 50,000 standard cells. Synthesis of the frozen RTL (commit 45dfc2d) gives 75,068 standard cells,
17,795 of them registers, besides the 24 SRAM macros and the PLL. The table below lists them by unit.

==============================  ======  =========
Unit                             Cells  Registers
==============================  ======  =========
isp_rx                           1,228        260
line_buffer                      1,636        733
warp_lane 0                      7,560      1,412
warp_lane 1                      7,275      1,381
warp_lane 2                      7,525      1,381
warp_lane 3                      7,609      1,381
bank_xbar                        4,745        524
out_bank (20)                       50         24
sram_1r1w_128x64 (24)            7,003      3,912
tile_ctrl                       13,145      2,499
tile_drain                      12,811      2,741
ahb_regs                         2,546        796
settings_rx, cdc_handshake (4)   1,696        724
clk_rst, pll_ctrl                  116         27
other                              123          0
Total                           75,068     17,795
==============================  ======  =========

Synthesis flattens the block, and only registers, macros and instantiated cells such as clock gates keep their instance
path. Every other cell counts to the one unit whose named cells it feeds through unnamed logic, or, where it feeds
several, to the one unit that feeds it. The 123 cells that neither rule places (buffers that drive constant outputs,
the tie cells and logic shared between units) are listed as other. The SRAM wrappers of the line buffer and the output
banks are counted apart from their units, and the read multiplexers of the output banks count to ``tile_drain``, which
they feed. Registers are the kit's flip-flops (DFFHQN, DFFLQN and DFFASRHQN in this netlist), and clock gates are not
counted among them. ``scripts/unit_cells.py`` makes the table from the synthesized netlist and fails on any line that it
cannot read.

The count lies 25,068 cells above the plan for the following reasons:

- The flip-flops that synthesis uses have an inverted output only, and synthesis keeps each register's value equal
  to the RTL's so that the layout can be proved register by register. 12,582 registers drive an inverter, and
  inverters make up 18,108 cells (24%).
- Registers are kept by name and never merged. 2,568 registers capture the same data on the same clock as another
  one. 2,321 of them are in the SRAM wrappers, because the macros of one output bank, or of the line buffer, capture
  the same write word and addresses.
- The 24 wrappers hold 3,912 registers, 2,656 of them the falling-edge launch flip-flops of section 9, and 7,003 cells
  with their inverters, about 290 for each macro.
- ``tile_ctrl`` keeps two slots for each of the 40 tile columns (band, state, tag and written flag, 1,120 registers)
  and a rank for each column (400 registers), and reads these tables by tile column. ``tile_drain`` keeps the next
  band and the gap of each tile column for two frames (1,520 registers) and 576 bits of pixel buffer. The two units
  hold 25,956 cells, a third of the block.
- Each lane has twelve multipliers, eight in the inverse map and four in the interpolation. The lanes hold 5,982 of
  the 6,678 adder and XOR cells and 29,969 cells together, 40% of the block.

The transform settings are held four times (set, committed, pending and active copies of section 6.1), which gives
1,408 of the registers of ``ahb_regs`` and ``settings_rx``.

3 Function
==========

3.1 Coordinates and frames
--------------------------

An input frame has ``IN_W`` columns and ``IN_H`` rows. ``IN_W`` is a multiple of 4 from 256 to 2,048, and ``IN_H`` is
from 2 to 2,048. Input pixel (x, y) has column x and row y, both from 0. The stream carries beat k of row y as the
pixels x = 4k to 4k + 3, pixel 0 of the beat in data bits 11:0. ``s_axis_tuser`` marks the first beat of a frame and
``s_axis_tlast`` the last beat of each row.

The output grid has ``OUT_TCOLS`` tile columns (1 to 40) and ``OUT_BANDS`` bands (1 to 512). Output pixel (u, v) has
column u from 0 to 32 ``OUT_TCOLS`` - 1 and row v from 0 to 4 ``OUT_BANDS`` - 1. Tile column t holds u = 32t to
32t + 31, and band r holds v = 4r to 4r + 3. The tile (t, r) is the unit of buffering and of the AXI writes.

3.2 Transform
-------------

Software programs the forward map and its inverse, both derived from one transform by rounding each coefficient to
nearest. The transform range is a magnification of at most 0.70 with a rotation within +-2 degrees. The
magnification is one factor for both axes, and the forward map is a rotation scaled by that factor, up to the
rounding of its coefficients. The forward map is

    u = A x + B y + C,    v = D x + E y + F

and the inverse map is

    x = P u + Q v + R,    y = S u + T v + W

The formats are given in the following table. All values are two's complement.

==================  =======  ==============  ==============================
Coefficients        Bits     Fraction bits   Range
==================  =======  ==============  ==============================
A, B, D, E          18       16              -2 to +2
C, F                28       16              -2,048 to +2,048
P, Q, S, T          20       16              -8 to +8
R, W                32       16              -32,768 to +32,768
==================  =======  ==============  ==============================

A commit is refused (section 6.2) unless all of the following hold. These bounds are the envelope of the transform
range: 0.70 (cos 2 + sin 2) = 0.7240 and 0.70 sin 2 = 0.0244.

- A > 0 and E > 0
- \|A\| + \|B\| <= 47,448 (0.7240) and \|D\| + \|E\| <= 47,448
- \|B\| <= 1,638 (0.0250) and \|D\| <= 1,638
- ``IN_W`` is a multiple of 4 from 256 to 2,048, ``IN_H`` is from 2 to 2,048
- ``OUT_TCOLS`` is from 1 to 40, ``OUT_BANDS`` from 1 to 512
- ``DST_STRIDE`` is at least 64 ``OUT_TCOLS``

The commit checks accept some sets outside this range. Their lane writes can miss their slots and are then dropped
with ``SLOT_MISS`` (section 3.8). Offsets C, F, R and W are not checked. The accumulators wrap at 24 bits (section
3.3), so a transform that maps an input corner outside -2,048 to +2,048 gives undefined output positions but never
breaks the block.

3.3 Corner accumulators
-----------------------

Beat k of input row y gives lane l (0 to ``LANES`` - 1) the window whose top-left pixel is

    x = ``LANES`` k + l - 1,    y0 = y - 1

The window holds input pixels (x, y0), (x + 1, y0), (x, y0 + 1) and (x + 1, y0 + 1). A window exists when x >= 0 and
y >= 1. Lane 0 of beat 0 and every lane of row 0 carry no window.

The four corners (dx, dy) of a window map to u and v as below. An accumulator is signed 24-bit with 12 fraction bits.
At the first beat of a row it is loaded with the row base, which is computed exactly from the 16-fraction-bit
coefficients and then rounded once:

    base_u(l, dx, dy) = A (l - 1 + dx) + B (y - 1 + dy) + C      (16 fraction bits, exact)

    acc_u = round12(base_u),   round12(z) = floor(z / 16 + 1/2) in units of 2^-12

At each later beat of the row, every u accumulator adds the column step

    step_u = round12(``LANES`` A)

and the v accumulators do the same with D, E, F. The addition wraps modulo 2^24. This add and its restart select close
in one core cycle.

Each lane keeps only the two accumulators of each axis that bound the window. A > 0 and E > 0 are checked at
commit, so the sign of B tells which corners give the least and greatest u, and the sign of D does the same for v.
Rounding is monotonic and every corner steps by the same amount, so the two accumulators give exactly the least and
greatest of the four corner values that the formulas above define.

The row base is exact for each row, so the accumulators drift only along one row. The step carries at most half an
LSB of error, so over the 511 steps of a 2,048-pixel row the drift is at most 511 x 2^-13 = 0.0624 pixel, plus 2^-13
from the rounding of the base. All four corners of a lane step by the same amount, so the drift moves the mapped window
without changing its size.

3.4 Nomination and ownership
----------------------------

Each lane nominates at most one output point per window. With umin and umax the least and greatest of the four u
accumulators, and the guard band G = 512 LSB (0.125 pixel), the candidate column is

    U = floor(umax + G)

and U is nominated when U >= umin - G. The row V is found from the v accumulators in the same way. A window nominates
(U, V) when both axes nominate, the window exists, and 0 <= U < 32 ``OUT_TCOLS`` and 0 <= V < 4 ``OUT_BANDS``.

The inverse map then decides ownership. For the nominated (U, V) the lane computes exactly, with 16 fraction bits,

    x' = P U + Q V + R,    y' = S U + T V + W

and keeps the point only if floor(x') = x and floor(y') = y0. This is a half-open check: the window owns the points
whose inverse lies in [x, x + 1) x [y0, y0 + 1). The windows tile the input plane, so every output point whose
inverse lies in [0, ``IN_W`` - 1) x [0, ``IN_H`` - 1) has exactly one owner, and points whose inverse lies outside
that region are never written.

The guard band is derived as follows. The owner of a point must nominate it, so the point's column must lie in
[umin - G, umax + G] of its owner's accumulators. Three errors separate the two: the accumulator drift (0.0625 pixel,
section 3.3); the difference between the rounded forward map and the inverse of the rounded inverse map, at most
2^-17 x 4,096 = 0.031 pixel from A to F and 0.724 x 2^-17 x 2,560 = 0.014 pixel from P to W; and no rounding in the
inverse map itself, which is exact. The sum is 0.108 pixel, so G = 0.125 holds it with 0.017 pixel to spare. G must
also stay below 0.138 pixel: a window spans at most 0.7240 + 2^-12 pixel on each axis, so the nomination interval
is at most 0.7243 + 2G = 0.974 pixel long and holds at most one integer. Each window therefore nominates at most one
point, which is the point it owns whenever it owns one.

One beat's windows span at most 4 x 0.7240 = 2.90 output columns and 0.7240 + 3 x 0.0250 = 0.80 output rows. The points
that they own therefore share one output row and fall in distinct columns less than 4 apart, so they fall in distinct
banks (u mod 4). The crossbar still checks (section 3.7).

3.5 Weights and interpolation
-----------------------------

The weights are the top 10 fraction bits of the inverse-mapped position, truncated:

    fx = floor(frac(x') x 1,024),    fy = floor(frac(y') x 1,024)

With the window pixels p00 = (x, y0), p10 = (x + 1, y0), p01 = (x, y0 + 1), p11 = (x + 1, y0 + 1), the output pixel is

    top    = p00 (1,024 - fx) + p10 fx
    bottom = p01 (1,024 - fx) + p11 fx
    out    = floor((top (1,024 - fy) + bottom fy + 2^19) / 2^20)

All products are exact. The result is at most 4,095.

3.6 Line buffer
---------------

The line buffer holds the previous input row in four macros of 128 words, one word per beat (``LANES`` pixels,
48 bits). Beat k of a row lies in macro k div 128 at address k mod 128. When beat k of row y is in the beat register
(section 3.10), the line buffer reads beat k of row y - 1, and writes beat k of row y one cycle later, so a read and a
write never meet on one address. The window of lane 0 takes its left column from the last pixel of the previous beat,
which the line buffer carries in a register for both rows.

3.7 Crossbar and output banks
-----------------------------

The crossbar routes each lane's owned point to bank u mod 4 in two register stages (lane side and bank side) and a
bank write register. If two lanes address one bank in a cycle, which the transform limits exclude, the lower lane is
written, the other point is dropped and the sticky ``BANK_CONFLICT`` event is set. The lane side looks up each
point's slot (section 3.8). A lane write that finds no slot is dropped before the banks are assigned, so it sets only
``SLOT_MISS`` and takes no bank from another lane.

Each of the four banks holds five macros, which together hold two slots for each of 40 store columns. A frame keeps
the slots of tile column t in store column c = (t + offset) mod 40. The first frame after a reset has offset 0, and
each later frame's offset is the previous frame's offset plus its ``OUT_TCOLS``, mod 40, so that a frame's store
columns start where those of the frame before ended. The tile controller loads the offset at the frame's settings
switch, after the previous frame's last write has left the bank pipeline, and sends it with the frame's descriptor
(section 3.9).

Slot s (0 or 1) of store column c lies in macro k = c div 8 of every bank. A pixel (u, v) held in slot s of store
column c is stored at

    bank    = u mod 4
    macro   = c div 8
    address = 16 (c mod 8) + 8 s + 2 (v mod 4) + ((u div 16) mod 2)
    lane    = (u div 4) mod 4

Two consecutive frames of N1 and N2 tile columns share N1 + N2 - 40 store columns, if that is positive, so two
consecutive frames of at most 20 tile columns each use separate slots. The shared store columns hold the highest tile columns of the new
frame and the lowest of the frame before. At a frame change the ending frame's last bands still hold their slots, so
the next frame's first bands find free slots in every store column that the two frames do not share, and rows 1 and
2 reach the shared ones last.

Lane p of a word holds the pixel value in bits 12p + 11 to 12p and a written flag in bit 48 + p. A bank write sets
one pixel and its flag through the bit mask. Bits 52 to 63 are unused. The flag replaces a clear to the fill value: a
slot is cleared by zeroing the flags of its 32 words, and the drain substitutes the frame's own fill value for every
pixel whose flag is 0, so the fill value of one frame never leaks into the next.

3.8 Tile slots
--------------

Each tile column owns the two slots of its store column (section 3.7). A slot is in one of five states: free, filling (holding band r), done (complete,
waiting to be drained), draining, and clearing. A slot records its band number, whether any pixel was written into it
and the frame it belongs to.

A band r of tile column t can be written only by windows whose bottom row lies between two limits, which follow
from the exact inverse map at the four corners of the band in that column:

    first(t, r) = floor(min over corners of y') + 1,     corners u = 32t and 32t + 31, v = 4r
    last(t, r)  = floor(max over corners of y') + 1,     corners u = 32t and 32t + 31, v = 4r + 3

Within the transform range (section 3.2), first(t, r + 2) exceeds last(t, r) + 2, so the rows up to two ahead of any
completion write only the two oldest open bands of a column.

The tile controller keeps, for each tile column, the oldest open band r_t. It runs a pass over all tile columns each
time the marker of the end of input row y leaves the lane pipeline, which is after every write of that row. In the
pass, for each tile column:

1. While last(t, r_t) <= y, band r_t is complete: a filling slot with written pixels becomes done; a filling slot
   with none is freed at once; r_t advances.
2. Each of the bands r_t and r_t + 1 with first(t, r) <= y + 2 gets a free slot, unless it has one already. Slots are
   taken through a free-slot pointer, not by band parity.

A tile column that has no free slot for such a band is marked short, and the pass goes on with the next column. Each
time a slot of a short column has been cleared, the column is taken up again and the slot goes to the band that lacks
one. The pass ends once it has visited every tile column and no column is short, and the next pass starts only then.
The input may accept row y + 2 only after the pass of row y has ended, so the input waits while any column is short.
Row 1 is the exception described below.

Before row 1 of a frame a pass for row -1 runs. Row 0 carries no windows, so this pass completes the bands with
last(t, r) <= 0, which take no slot, and gives slots to the bands r_t and r_t + 1 with first(t, r) <= 1. The pass of
row 0 is a second search from tile column 0 upwards. It also takes y = 0 in the completion test, so it completes no
band, and it gives slots to the bands with first(t, r) <= 2. The passes of row 1 onward sweep in alternating
directions, the pass of row 1 from the last tile column down. At the end of the frame's last row every open band
completes, and the remaining bands are left to the drain (section 3.9).

Rows 1 and 2 are admitted beat by beat, row 1 behind the pass of row -1 and row 2 behind the pass of row 0. These two
passes visit the tile columns in ascending order, and the tile controller publishes the settled prefix T of the one
that runs, the number of leading tile columns (0 to T - 1) that the pass has visited and that are not short, with a
flag that is set while T counts for the pass of row 0. T is cleared at the frame start, at the settings switch and
when the pass of row 0 starts, in the same cycle in which the flag is set. The flag is cleared at the frame start and
at the settings switch. T only grows while either pass runs. The drain releases only done slots, which belong to earlier frames, and a slot that these passes
give can become done or be freed only in the pass of row 1 or later, which starts only after the pass of row 0 has
ended. T reaches ``OUT_TCOLS`` only when a pass ends. The end of each pass is held in the row limit below, which is
cleared only at the frame start, so the clear of T at the start of the pass of row 0 never holds back row 1.

A > 0 (section 3.2), so the output columns that the windows of one row reach grow with the beat index. For each of
rows 1 and 2 the input receiver keeps the bound

    u_bound(j) = 4A (j + 4) + C + 0.25      (16 fraction bits, exact)

in which j is the number of beats of that row that it has decoded. Both bounds are loaded in the two cycles after the
settings switch from the frame's active set, and each steps by 4A with each decoded beat of its row only. The input
accepts the next beat of row 1 while floor(u_bound(j) / 32) < T, which holds for every negative bound, or once the
pass of row -1 has ended. It accepts the next beat of row 2 while the flag is set and floor(u_bound(j) / 32) < T, or
once the pass of row 0 has ended. The rule of a row decides every beat of it, from the first beat, whose ready is set
while the last beat of the row before is decoded. Rows 0 and 3 onward keep the rule above. A frame start clears both
bounds, and a frame whose start is decoded in the cycle of a switch waits for its own switch.

The bound covers every window of the beats that it admits. When the ready flop is set, the beat in decode and the
beat being taken are not yet counted in j, so the beat that it admits is at most beat j + 2. Its greatest window
corner is A (4j + 11) + max(0, B) + C in row 1 (section 3.3, window row y0 = 0) and A (4j + 11) + 2 max(0, B) + C in
row 2 (y0 = 1), and the column that a window nominates exceeds its greatest corner by at most the guard band plus the
accumulator error (section 3.4). The bound carries 5A more than beat j + 2 needs, which lets its start value
16A + C + 0.25 be formed in one three-input add. Its constant 0.25 pixel holds the terms below, with 0.0125 pixel to
spare in row 2.

======================================================  ==========  ==========
Term                                                    Row 1       Row 2
======================================================  ==========  ==========
B, at most (section 3.2), once or twice                 0.0250      0.0500
Guard band G                                            0.1250      0.1250
Accumulator drift and base rounding, 512 x 2^-13        0.0625      0.0625
Total                                                   0.2125      0.2375
======================================================  ==========  ==========

No beat that a bound admits can therefore write a tile column at or beyond T. A bound at or past 32 ``OUT_TCOLS``
waits for the end of its pass. The drain hands over the done slots of short columns lowest tile column first
(below), which is the order in which rows 1 and 2 reach them. At magnification 0.70 a tile column spans about 11
beats of a row, so the drain can settle the short columns ahead of rows 1 and 2.

Lane writes look up the slot of band V div 4 among the filling slots of the store column of tile column U div 32. A
write that finds no slot is dropped and sets the sticky ``SLOT_MISS`` event (section 3.7). Within the transform range
the allocation rule above excludes such a miss.

A done slot is handed to the fabric side (section 3.9), which reads it and then releases it. The pass also marks a
tile column as due when band r_t or r_t + 1 has no slot, its first row is at most y + 3, so that it needs a slot at
the next pass, and the column has no free slot left for it. The due mark, like the short mark, is set or cleared at
each visit of the column, and it is cleared at the frame's end and at the settings switch, so that it only ever names
columns of the open frame. The sender looks at the store columns in an order that starts at the store column of the
current frame's tile column 0 and wraps from 39 to 0, so that it meets the current frame's tile columns in ascending
order and then the previous frame's. It hands over done slots by the classes below, the first class first.

======  ============================================  ======================
Class   Done slots                                    Order within the class
======  ============================================  ======================
1       Of short columns, no more of a column than    lowest first
        it lacks, and one of each column whose two
        slots are both done
2       Of due columns                                lowest first
3       In the store columns of the open frame        by the sign of S
4       All others                                    by the sign of S
======  ============================================  ======================

The order by the sign of S is lowest first for S >= 0 and highest first for S < 0, which is the order in which the
bands complete. Between a frame's end and the next settings switch no frame is open, and class 3 then holds the done
slots of the frame before the ended one, since the switch waits for that frame's end-of-frame message. Within a tile
column the older of two done slots goes first, so the drain meets the bands of a column in order. A released slot is
cleared: its 8 words in each of the 4 banks get their flags zeroed, in bank write cycles that no lane uses, and the
slot is then free. After any reset every word of the 20 bank macros is cleared, one macro of each bank at a time (640
cycles), before the input accepts data.

3.9 Tile drain
--------------

The tile controller sends the fabric side one message per done slot and one end-of-frame message per frame. An
end-of-frame message is sent once no done slot of its frame is left, ahead of the done slots of other frames. Each
message carries the frame's descriptor (``DST_BASE``, ``DST_STRIDE``, ``FILL``, ``OUT_TCOLS``, ``OUT_BANDS`` and the
store column offset) and a frame tag, so settings committed for the next frame never reach the tiles of the current
one. The tag of the first frame after a reset is 1, and the tag alternates from frame to frame. A tile message names
its slot by store column and slot, and the drain forms the tile column from the store column and the offset in the
descriptor (section 3.7).

The drain writes every band of every frame's output grid exactly once. Bands that no window writes take no slot and
are written by the drain itself as fill tiles, in which every pixel has the frame's fill value. Image tiles are
drained ahead of fill tiles. For each frame and tile column the drain keeps the next band to write below the image and
the number of bands above the image that still need fill, which is called the column's gap. The first image tile of a
tile column, with band r, is written at once, and bands 0 to r - 1 become the gap. The later image tiles of the column
follow in band order.

Fill tiles are started only while no message can be taken. A fill tile that has started is finished, so an image tile
waits for at most the four bursts of one fill tile to be queued. While a frame's image tiles arrive, the fill writes
the gaps of its tile columns, from the band next to the image up to band 0. After the end-of-frame message it writes
every band that is left in every tile column, the gap first and then the bands below the image. Where two frames have
fill left, the older frame is served first. The drain keeps these tables for two frames, so one frame's remaining fill
overlaps the next frame's image tiles. A message of the frame after next, whose tag is still held, waits until the
older frame with that tag is done.

Within the image of a convex input frame, the bands that hold image pixels in one tile column are contiguous, so each
tile column has at most one gap above its image and one run of fill below it. If a later image tile of a column skips
bands, the skipped bands are written as fill tiles ahead of it.

A tile is written as 4 bursts, one per tile row, each of 4 beats of 128 bits (INCR, 16-byte beats). Beat j of tile
row q of tile (t, r) holds the pixels u = 32t + 8j to 32t + 8j + 7 of row v = 4r + q, pixel i in bits 16i + 15 to 16i
with bits 15 to 12 zero. Its address is

    ``DST_BASE`` + (4r + q) ``DST_STRIDE`` + 64t

so bursts are 64-byte aligned and never cross a 4 KB boundary. The drain reads a tile row as two words from each bank,
substitutes the fill value for unflagged pixels, sends the beats, and releases the slot after its last read. Three
half rows are read ahead of the data channel, so a tile takes 16 fabric cycles when the channel is always ready. Up to
8 bursts may be outstanding. A response other than OKAY sets the sticky ``AXI_ERROR`` event, and the data is not sent
again.

A frame is done when its end-of-frame message has been taken, every one of its tiles has been written, every response
has been received and every earlier frame has been reported done. The drain then raises ``FRAME_DONE`` and counts the
frame, so frames are reported done in the order in which they started.

3.10 Pipeline and latency
-------------------------

The budget from the input register to the output-bank write is given below. The requirements allow 18 core cycles.
The input register takes the stream pins with no logic in front of it but the valid qualifier. The beat register
behind it holds the decoded beat with its column, row and markers, and feeds the line buffer and the lanes.

==========================================================  ======
Stage                                                       Cycles
==========================================================  ======
Input register                                              1
Beat register, row and frame counters                       1
Line-buffer read, registered at the macro; window assembly  2
Accumulators and candidate select                           2
Inverse map (pipelined multiply)                            3
Window check and weights                                    1
Bilinear interpolation (two lerps) and rounding             3
Crossbar lane side, bank side, bank write register          3
Total                                                       16
==========================================================  ======

Each stage carries a valid bit. The only stall point is the input (``s_axis_tready``), so no stall signal fans out across
the lanes. The end-of-row marker travels with the last beat of each row and leaves the pipeline after its writes.

4 Interfaces
============

The ports, the stream and bus protocols and the register map are given in the document "Hallstatt-GDC Interface",
which also states the outcome wherever two requests meet on one address or resource.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed below. The uncertainty figures are the requirements' and apply in both modes.

=================  =================================================  ========  ==========  ==========
Clock              Source                                             func      shift       Setup, hold
=================  =================================================  ========  ==========  ==========
``clk_core``       PLL output ``u_pll/clk_out``                       943 ps    10 ns       30, 10 ps
``isp_clk``        ``clk_core`` forwarded on port ``isp_clk_o``       943 ps    10 ns       30, 10 ps
``clk_fabric``     port ``clk_fabric``, asynchronous                  1,876 ps  10 ns       50, 10 ps
``clk_ref``        port ``clk_ref``                                   10 ns     10 ns       50, 10 ps
=================  =================================================  ========  ==========  ==========

``clk_fabric`` may run at any frequency up to 533 MHz. The throughput figures and the fabric conditions of the
interface document, section 3, hold at 533 MHz.

In ``shift`` mode ``scan_mode`` forces the PLL bypass, and ``clk_core`` is ``clk_ref`` passed through the PLL. The PLL's
behavioral model gives an average period of 943.4 ps, so the throughput figure is that of 1.06 GHz.

The core clock tree starts at the PLL output in the south-west corner. The root clock gates sit just north-east of the
PLL keep-out, and the layout holds them there while it builds the tree, so the trunks behind them stop between frames.
An always-on branch serves the input receiver, the reset synchronizers and ``isp_clk_o``. Because the ISP's inputs
have no minimum delay against ``isp_clk_o``, the port takes the leaf of the tree that clocks most of the ISP input
registers, through one delay buffer ahead of its port buffer, rather than a hold buffer on every input bit. Gated branches
serve each lane, the line buffer, the bank write side and the tile controller's table. The fabric clock tree starts at
the ``clk_fabric`` pin on the east edge, where the tile drain's root gate stands (section 7.2).

The skew of each clock over its registers must stay within 5% of its period at the slow and the fast corner (47 ps
for ``clk_core``). A core stage holds 12 to 14 gate levels of about 70 ps each, so this keeps the tree's share of a
stage under one gate level. The insertion delay has no limit. It is recorded for integration, because
``isp_clk_o`` leaves with the tree's delay to the ISP.

5.2 Resets
----------

``rst_n`` resets the core and reference domains and ``fabric_rst_n`` the fabric domain. Each is asserted
asynchronously and released through a synchronizer in its domain. The core release also waits for the synchronized PLL
lock, since ``clk_core`` does not run before lock. Every other flip-flop that holds control state (valid bits, states,
counters, enables) has a synchronous reset, because the kit's scan flip-flops have no asynchronous reset. Data
registers that a valid bit qualifies have no reset. The handshake outputs (``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_bready``, ``ahb_hreadyout``) are gated by the asynchronously asserted reset of their domain, so no port accepts
or offers a transfer while the logic behind it is in reset. ``ahb_hreadyout`` is held low during fabric reset, which
departs from AHB-Lite.

A reset of either domain resets both ends of every hand-off between the core and fabric domains: each end's link
reset is the OR of both resets, asserted asynchronously and released in its own domain. The hand-offs use four-phase
request and acknowledge levels, so an end that leaves reset first holds its request until the other end answers.

The outcome of each reset alone is as follows.

- ``rst_n`` alone: every frame that is not yet done is abandoned, also an earlier frame whose tiles are still being
  written. The core side clears every slot (section 3.8), the PLL settings return to their defaults and are then
  reloaded from ``PLL_CFG``, and the committed transform set is sent again. The fabric side finishes each burst whose
  address or first beat it has issued and waits for its response, drops every other burst, also the rest of a tile
  that it has started, and counts none of these frames done.
- ``fabric_rst_n`` alone: the registers return to their reset values, the fabric side drops every burst with its
  valid outputs falling at once, and the core side abandons its frame and clears every slot, since its tiles can no
  longer be drained. The reset values of the transform set are sent to the core.
- After either reset, once both sides are ready and every slot is clear, ``s_axis_tready`` rises and the input
  discards beats until one carries ``s_axis_tuser``. That beat starts the next frame. The ISP need not restart its
  stream.

At the link reset of ``rst_n`` alone the drain cuts its burst queue, and its queue pointers load a value computed
from their own state. They take the cut from the link reset as sampled by one flip-flop at a ``clk_fabric`` edge, so
their bits settle together, and the cut lands at the next edge. In the cycle between the two edges neither channel
starts a burst, so no burst begins after the reset, and every burst whose address or first beat was issued completes
with each valid held until its handshake.

5.3 Crossings
-------------

The crossings are listed below. Every multi-bit crossing is a held register with a request and acknowledge.

==============================  ===============  ==================================================================
Crossing                        Direction        Scheme
==============================  ===============  ==================================================================
Transform commit                fabric to core   held set, four-phase handshake, acknowledged when the core holds a pending copy
PLL settings                    fabric to ref    held register, four-phase handshake, reloaded after any reset
Tile ready                      core to fabric   held message, four-phase handshake
Tile released                   fabric to core   held slot number, four-phase handshake
Core status and events          core to fabric   two-flop synchronizers on sticky levels
PLL lock                        PLL to all       two-flop synchronizers
Resets                          all              asynchronous assert, synchronized release
Pixel data                      core to fabric   the output-bank macros, written on the core clock and read on the fabric clock
==============================  ===============  ==================================================================

6 Settings
==========

6.1 Register sets
-----------------

Software writes the set registers (geometry, transform, destination and fill) and then writes ``COMMIT``. A commit
that passes the checks of section 3.2 copies the set into the committed copy, which is held for the crossing and sent
to the core. The core acknowledges once it has stored the copy as pending. The newest pending set takes effect at the
next accepted ``s_axis_tuser`` beat. The lanes and the tile controller switch to it once three conditions hold: the
previous frame's last write has left the pipeline, its final pass is done, and the end-of-frame message of the frame
before it has been sent (section 3.9), because the new frame takes that frame's tag. In back-to-back frames of several
rows the switch falls within the new frame's first row, which carries no windows. After a frame of few rows the third
condition can hold the switch, and the new frame's row 1 waits for it. The set then stays in effect until the frame's
last write has left the pipeline, and the frame's descriptor goes with its tiles (section 3.9). A commit made in the
middle of a frame therefore applies to the next frame.

A write to ``COMMIT`` while the previous commit is still unacknowledged waits with ``ahb_hreadyout`` low until the
acknowledge, unless ``rst_n`` holds the hand-off in reset (interface document, section 6). The core holds its
acknowledge from an accepted ``s_axis_tuser`` beat until the switch, so the set in effect for a frame is the newest
one acknowledged before that frame's ``s_axis_tuser`` beat.

A frame start decoded in the cycle in which the settings receiver would decide the armed frame's switch counts as a
cut before that switch, so the cut frame is dropped and the next frame waits for its own switch. The tile controller
also takes a frame start beside a switch as the newer frame's.

6.2 Refused commits
-------------------

A commit whose set fails the checks of section 3.2 sets the ``COEF_ERROR`` event, is not sent, and leaves the
committed copy as it was. The set registers keep the written values.

6.3 PLL settings
----------------

``PLL_CFG`` is held for its crossing to ``clk_ref``. A write while the previous one is unacknowledged waits with
``ahb_hreadyout`` low, unless ``rst_n`` holds the hand-off in reset (interface document, section 6). The ``pll_ctrl``
registers drive the PLL's configuration pins from ``clk_ref`` flip-flops, which meet the pins' 150 ps setup and 60 ps
hold to the reference. After any reset the register's value is sent again, so the PLL and the register always agree
once the transfer is done. A change of ``FBDIV`` or ``REFDIV`` makes the PLL relock, and ``clk_core`` stops until it
has. The core is not reset by it, so software changes these fields only between frames, with the stream stopped.

7 Test and power
================

7.1 Scan
--------

Every flip-flop but the reset synchronizers' is a scan flip-flop (the kit's SDFH for rising-edge and SDFL for
falling-edge flip-flops), swapped in after the floorplan. The flip-flops are stitched by location after a first global
placement into 16 chains, each within one clock domain (core, fabric or ref), and no chain ends on a synchronizer's
first stage. In ``shift`` mode ``scan_mode`` forces the PLL bypass and lets each reset port reach its domain directly,
and ``scan_en`` enables every clock gate.

7.2 Clock gating and idle
-------------------------

Between frames, once the last frame is done and no slot is left to clear, the root clock gates of the lanes, the line
buffer, the bank write side and the tile controller's table are off. The tile controller's table has its own gate,
enabled at row ends, hand-offs and releases. Each SRAM wrapper gates its macro's read and write clocks with the port
enables, because the macro's view charges 1.345 pJ on every clock edge. An accepted ``s_axis_tuser`` beat turns the
root gates on again, and the always-on input receiver holds the beat until they are.

The tile drain, the register banks of the AHB slave, the settings receiver and the decode of the input receiver have
gates of their own, listed below. Each is a ``clock_gate`` wrapper whose enable is sampled while its clock is low, so
a gate passes the edge that ends a cycle in which its enable is high. A gate whose registers have a synchronous reset
is also on while that reset is asserted.

==================================  ==============  ===========================================  ==================
Gate                                Clock           Registers served                             Enable
==================================  ==============  ===========================================  ==================
``u_clk_rst.u_drain_gate``          ``clk_fabric``  ``u_tile_drain``, 2,724 flip-flops           ``drain_enable``
``u_ahb_regs.u_set_gate``           ``clk_fabric``  ``set_q``, 360                               ``set_enable``
``u_ahb_regs.u_committed_gate``     ``clk_fabric``  ``committed_q``, 356                         ``committed_enable``
``u_ahb_regs.u_control_gate``       ``clk_fabric``  ``ctrl_q`` and ``pll_cfg_q``, 14             ``control_enable``
``u_ahb_regs.u_count_gate``         ``clk_fabric``  ``frame_count_q``, 16                        ``count_enable``
``u_settings_rx.u_pending_gate``    ``clk_core``    ``pending_q``, 356                           ``take``
``u_settings_rx.u_active_gate``     ``clk_core``    ``active_q``, 336                            ``load_active``
``u_isp_rx.u_beat_gate``            ``clk_core``    frame state, counters, beat register, 117    ``beat_enable``
==================================  ==============  ===========================================  ==================

The flip-flop counts are those of the synthesized netlist. The enables are high as follows.

====================  =================================================================================================
Enable                High while
====================  =================================================================================================
``drain_enable``      ``drain_busy`` is high or the fabric reset is asserted, and for four ``clk_fabric`` cycles after
``set_enable``        a write to one of ``IN_SIZE`` to ``FILL`` completes, or the fabric reset is asserted
``committed_enable``  a commit is accepted, or the fabric reset is asserted
``control_enable``    a write to ``CTRL`` or ``PLL_CFG`` completes, or the fabric reset is asserted
``count_enable``      ``frame_done`` is high, or the fabric reset is asserted
``take``              the commit hand-off offers a set and the settings receiver acknowledges it
``load_active``       the pending set becomes active, at a switch or as the first set after reset
``beat_enable``       a beat is in the input register or was in the two cycles before, or the core reset is asserted
====================  =================================================================================================

``drain_busy`` is the drain's busy status, which the ``BUSY`` bit also reads. It is high while a tile message
waits at the hand-off or in the drain, a frame has tiles or fill left, a tile job or burst is queued, data or a response
is outstanding, a slot release is being sent, or the link reset is asserted. A tile message that arrives therefore opens
the gate in the cycle in which the drain takes it. The four cycles after the work let the registers without a reset and
the ``frame_done`` pulse settle to their idle values before the clock stops. The three cycles of ``beat_enable`` do the
same for the markers of the beat register and a held frame start.

The registers that watch the ports and the hand-offs stay on the free-running clocks. These are both ends of every
hand-off with their synchronizers, the AHB address-phase and error registers, the event, status and link registers of
the AHB slave, the error response register (``axi_error``) and the gate's four-cycle delay in the drain, the frame-end markers
and switch state of the settings receiver, and the input register, ready flop, events and root gate enables of the
input receiver. A write in the first cycle after a reset is decoded by the free-running address-phase registers, and
opens its register's gate for the edge that stores it.

Idle standard-cell power must stay within 15% of full load with the PLL locked. At most 28% of cells may be SLVT. The
idle figure is measured on the routed netlist by the project check ``check-power``.

8 Floorplan and power grid
==========================

8.1 Outline
-----------

The core outline is a rectangle of 1.3:1, width to height, sized for 52% starting utilization of standard cells and
macros over the core. The floorplan script derives it from the synthesized cell area:

    core area = (cell area + 24 x 280.9 um2 + 484 um2) / 0.52,    width = sqrt(1.3 x core area)

The first estimate of 8,000 um2 of cells gives about 195 x 150 um. The synthesized netlist of the RTL first frozen had
10,804 um2 of standard cells and 7,225 um2 of macros at the floorplan, which gives the outline below. It is fixed in
the floorplan settings from RTL freeze on, and sign-off holds the die area to it. The RTL frozen again (commit
45dfc2d) has 10,999 um2 of standard cells at the floorplan, so the block keeps the outline and starts at 52.5%
utilization instead of 52.0%. With the repairs of section 15 the netlist of ``gdc`` has 11,019 um2 and starts at
52.6%. The floorplan check in CI holds the core to the frozen outline, holds the outline to 52% of the cell area that
it was derived from, and prints the starting utilization of the current netlist beside it.

==================  ==============  ==============  ================
Outline             Width (um)      Height (um)     Area (um2)
==================  ==============  ==============  ================
Core                212.382         163.350         34,692.6
Die (2.16 um edge)  216.702         167.670         36,334.4
==================  ==============  ==============  ================

The figure ``die_area_um2`` of sign-off is at most 36,334.5.

The RTL was first frozen as of commit 09f07ea. It changed after that for four reports: the power report of the
signed-off block, whose idle figure stood 0.7 points under its limit (clock gates of section 7.2), the sustained
runs at the limits of the transform range, whose input stalled at frame changes (row 1 admitted beat by beat,
section 3.8), the same runs with rows narrower than 1,888 pixels, which still stalled (store columns of section
3.7, row 2 admitted beat by beat), and six runs of ``make bench-sustained`` that still stalled after a frame change at
384 to 576 and 1,792 pixels (the hand-off order of section 3.8). Each change was reviewed first (design review,
sections 4 to 7). The RTL is frozen again as of commit 45dfc2d, the first that holds all four. The outline did not
change. A later change needs a reason from a sign-off or project report, a review or a failing test, and goes into a
patch that make applies to a copy of the frozen RTL and benches (section 15). Every level is built from its own copy.

8.2 Placement of blocks
-----------------------

Data flows west to east. The PLL sits in the south-west corner inside a 4 um keep-out for cells and routing, with
``clk_ref`` below it on the south edge and ``isp_clk_o`` on the west edge just above it. The ISP pins sit in the middle
of the west edge, with the input receiver behind them. The four line-buffer macros form one column about 30 um in from
the west edge, mirrored so that their pins face east to the lanes. The lanes are stacked north to south between that
column and the bank array. The 20 bank macros form an array of 5 columns (macro k) by 4 rows (bank b). Columns are
paired back to back, so that two columns face one channel holding their write and read registers and falling-edge
launch flip-flops. The drain, the AHB registers and the fabric clock root sit along the east edge with the AXI and AHB
pins. The floorplan script sets a density limit for each region, at most 65% in the lane region, because scan, the
clock tree and repair add 20% to 35% of cell area on this kit.

The east strip is a fence. Its group holds the registers of the drain, the AHB registers, the fabric reset
synchronizers and the drain's root clock gate, with the logic that serves only them, which the floorplan script finds
by searching the flat netlist from the other registers, the macros and the ports. The fence is sized for that group at
60% density, and a band 4.32 um wide between it and the bank array takes the logic that serves both sides, the fabric
clock tree and its repair buffers. Without the fence the placer spread the AHB registers over the middle of the core
and put lane registers in the strip.

8.3 Power grid
--------------

The core grid has M1 rails, straps on M5 and M6 tied to the macros' supply pins, and main straps on M8 and M9 sized for
about 2.3 W/mm2 over the bank array. It is fed at points along the M9 straps under each bump pad. The PLL has its own
pair, ``VDDPLL`` and ``VSSPLL``, on its own M8 and M9 straps over the PLL and its keep-out, fed by two bumps over the
PLL itself. The core straps stop at the keep-out. The static drop limits are 2.5% on each core rail and 2% on the PLL
pair, with 1.5 mW for each SRAM and 4 mA for the PLL.

8.4 Spare cells
---------------

Spare cells sit in the base layers so that a logic fix found after the masks are made can be made in metal alone.
They are added after global placement and legalized with the rest, and they stay through the clock tree, routing and
fill. Each group holds the cells listed below, all of the regular threshold flavour.

==================  =====  ==============================================================================
Cell                Count  Use
==================  =====  ==============================================================================
``INVx2``           1      inverter
``BUFx2``           1      buffer
``NAND2x1``         2      two-input NAND
``NOR2x1``          2      two-input NOR
``AO21x1``          1      AND-OR
``OA21x2``          1      OR-AND
``XOR2x1``          1      exclusive OR
``AO22x1``          1      two-input multiplexer with the inverter on its select; the kit has no multiplexer
``SDFHx1``          1      rising-edge flip-flop without reset, the netlist's kind
``SDFLx1``          1      falling-edge flip-flop without reset, the netlist's kind
``DFFASRHQNx1``     1      flip-flop with asynchronous set and reset, the netlist's kind
``TIELOx1``         1      low tie of the group's inputs
``TIEHIx1``         1      high tie of the flip-flop's set and reset
==================  =====  ==============================================================================

Every input of a group is tied to its ``TIELOx1``, but for the set and reset of the ``DFFASRHQNx1``, which its
``TIEHIx1`` holds inactive. The outputs are open. The logic and tie cells are ``dont_touch``, so that repair leaves
them as they are. The flip-flops are not, because a ``dont_touch`` flip-flop stops the clock tree builder. Their
clock pins are tied, so they are no sinks of the tree, and they stay out of the scan chains, which are stitched
before the spares are added. Names start with ``spare_g`` and the group number, for example ``spare_g017_nor2_1``,
and the tie nets are ``spare_g017_tie_lo`` and ``spare_g017_tie_hi``.

The count follows from the distance that an ECO net may run. On M2, the slowest signal layer (46 ohm and 0.185 fF
a micron), a net of 30 um loaded by one flip-flop input gives 94 ps of slew at SS from the weakest spare gates
(``NAND2x1``, ``XOR2x1``), a tenth of the core cycle, and adds 37 ps to their delay. Every register therefore has a
group within 30 um, as the Manhattan distance from its centre to the centre of the group. Groups stand on a grid of
8 by 5 points, 26.55 by 32.67 um apart, which leaves no point of the core farther than 29.6 um from a group. The
registers of the control units ``ahb_regs``, ``isp_rx``, ``tile_ctrl`` and ``tile_drain`` have a group within 20 um
at the spares stage, where a spare's slew stays under 70 ps and the wire adds 24 ps. A group goes into no keep-out,
no macro halo and neither of the two channels between paired bank columns, which hold the banks' launch and capture
registers. A grid point that falls there moves to the nearest allowed place, and a register still out of reach gets
a group at the nearest allowed place, planned 1.5 um inside the distance to allow for legalization. A control-unit
register that the groups leave beyond 15 um gets a group of its own, planned 5 um inside the 20 um distance
(``flow/settings_gdc.tcl``), because the control-unit registers of release 1.3 moved by up to 3.2 um from the spares
stage to the routed block and the worst ended 0.66 um beyond the distance. Groups in the east strip join its fence.

The floorplan check of CI holds the count of each kind, the ties of every input, the placement, the prefix and both
distances on the database of the spares stage, and ``make check-floorplan-final`` holds both distances on the final
database. The figures of the layout of release 1.3, planned without that margin (run record ``35_spare_cells``), and
of the layout of ``gdc`` are listed below. The distance limits are 30 um for every register and 20 um for the
registers of the control units.

=========================================  ================  ================
Figure                                     Release 1.3       ``gdc``
=========================================  ================  ================
Groups                                     110               126
Groups on the grid                         40                40
Groups over the control units              47                63
Groups for registers out of reach          23                23
Spare cells                                1,650             1,890
Share of the placed cells                  1.97% of 83,959   2.23% of 84,710
Worst register distance, spares stage      28.48 um          28.46 um
Worst register distance, routed            29.16 um          29.62 um
Worst control-unit distance, spares stage  19.93 um          14.96 um
Worst control-unit distance, routed        20.66 um          18.33 um
=========================================  ================  ================

9 Memories
==========

All 24 macros are ``fakeregfile_128x64``: two clocks, one read and one write port, 128 words of 64 bits with a bit
mask. The kit gives only a typical view, so timing applies a 10% derate to it and every figure that rests on it is an
estimate. Its access time is 218 ps and its inputs need 50 ps of setup and hold.

Every macro sits behind the wrapper ``sram_1r1w_128x64``, whose timing is the following. A request registered on the
rising edge at the start of cycle n is captured by falling-edge flip-flops in the middle of cycle n, which gives the
macro's inputs half a period of hold at every corner. The macro reads or writes at the rising edge that ends cycle n.
Read data is registered at the end of cycle n + 1 and is valid throughout cycle n + 2. Each port's macro clock passes a
clock gate enabled by that port's captured enable.

The wrapper registers only the data bits that its user needs (48 in the line buffer, 52 in the output banks) and
drives the macro's other mask bits low, so those bits are never written. The line buffer writes whole words and its
wrappers have no mask register.

============  =====  ============  ==============  ==================================================
Use           Count  Write clock   Read clock      Organization
============  =====  ============  ==============  ==================================================
Line buffer   4      ``clk_core``  ``clk_core``    512 words of 4 pixels, beat k in macro k div 128
Output banks  20     ``clk_core``  ``clk_fabric``  bank b = u mod 4, macro k = c div 8, section 3.7
============  =====  ============  ==============  ==================================================

10 Verification
===============

The reference model (package ``gdc_model_pkg``) computes sections 3.3 to 3.9 bit for bit and is the testbench's
scoreboard. The testbench is self-checking and writes the figure ``throughput_mpix_s``: input pixels accepted per
microsecond of the time in which ``s_axis_tvalid`` is high, over a sustained run of at least three back-to-back frames
without blanking. The design review's findings each have a test or run, listed in the design review record.

11 Integration
==============

``make gds`` and ``make views`` write the block's hand-off views from the final layout, the GDS in ``build/gdc/``
and the others in ``build/gdc/views/``. They are listed below.

=================================  ==================================================================================
View                               Contents
=================================  ==================================================================================
``gdc_top.gds``                    layout merged with the kit's cell layouts; SRAM and PLL stay abstract
``gdc_top.lef``                    abstract: signal pins, supply pins on the M8 and M9 straps, M1 to M7 blocked
                                   over the whole block
``gdc_top_ss.lib``, ``_tt``,       timing models at SS, TT and FF, each written with that corner's libraries alone
``_ff``                            and from the functional constraints without port drivers
``gdc_top.v``, ``gdc_top_pg.v``    netlist without taps and fill, and netlist of every cell with its supplies
``gdc_top_ss.spef``, ``_tt``,      parasitics of the extraction that each timing model was built from
``_ff``
``gdc_top_func_ss.sdc`` and so on  constraints of each mode at SS, TT and FF after the clock tree, standing alone
=================================  ==================================================================================

11.1 Supply pins
----------------

Each supply has one pin, whose shapes are its own top straps. The pins are listed below.

==========  =======  ===================================  ==============  ==============
Pin         Use      Straps                               M9 shapes       M8 shapes
==========  =======  ===================================  ==============  ==============
``VDD``     power    core grid, 2 um every 8 um           26              20
``VSS``     ground   core grid, 2 um every 8 um           27              21
``VDDPLL``  power    PLL grid, 1.6 um every 6.4 um        4               4
``VSSPLL``  ground   PLL grid, 1.6 um every 6.4 um        5               5
==========  =======  ===================================  ==============  ==============

The DEF holds them as special pins on the M9 straps, and the GDS has their shapes and labels on M9's pin and label
datatypes (90/251 and 90/2). The abstract gives each pin its M8 and M9 straps, and leaves M8 and M9 free between
the straps. The netlist with supplies has the four pins as ports. The top connects ``VDD`` and ``VSS`` on the M9
straps under the bump pattern of section 8.3, and ``VDDPLL`` and ``VSSPLL`` on the straps over the PLL. The drop
limits of section 8.3 hold for the chip and are shared between the block and the top, because their drops add. The
block's share is the drop measured with ideal supplies at its feed points, and the integration notes (section 3.2)
give it with the rest that the top may use.

11.2 Timing models and constraints
----------------------------------

``clk_core`` starts at the PLL's output inside the block, so no arc of the timing models belongs to it. The ISP
stream is therefore handed to integration as the budgets of the functional constraints against ``isp_clk_o``, not as
arcs: 380 ps of input delay on ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast``, and
380 ps of output delay on ``s_axis_tready``, with a minimum of 0. The top must put the ISP's clock on ``isp_clk_o``
and time the stream against these budgets. The integration notes (section 4.1) give the insertion delay of each clock and
of ``isp_clk_o`` at each corner, and ``isp_clk_o`` leaves with the tree's delay. The only arc of ``isp_clk_o`` in the models runs
from ``clk_ref`` through the PLL's bypass, which carries the clock in ``shift`` mode alone.

Of the 376 signal ports, 226 had an arc in each of the three models of the layout of run record ``25_views_and_pictures``.
The others are listed below.

======================================  =====  ===========================================================
Ports                                   Count  Reason
======================================  =====  ===========================================================
``s_axis_*`` inputs                     51     registered on ``clk_core``, which starts inside the block
``scan_out[10:0]``                      11     chains of ``clk_core``
``scan_in[15:0]``                       16     false paths in ``func``
``scan_en``, ``scan_mode``              2      held at 0 by case analysis in ``func``
``m_axi_*`` constant outputs            67     the fixed burst (``awaddr[5:0]``, ``awlen``, ``awsize``,
                                               ``awburst``), ``wstrb`` and the zero top bits of each pixel
                                               field in ``wdata``
``ahb_haddr[1:0]``, ``ahb_htrans[0]``   3      not read
======================================  =====  ===========================================================

``s_axis_tready`` has arcs from ``rst_n`` and ``fabric_rst_n`` alone, since its reset gate is combinational. The
models leave out the exceptions that end at a point or pass through one. The crossings between clocks, the bounds
from the resets to the handshake outputs and the false paths to the scan outputs therefore appear as plain arcs, and
``scan_out[15:11]`` have arcs to ``clk_fabric`` and ``clk_ref`` that ``func`` does not time.

The handed-off constraints hold each mode's constraints for one corner, with the sourced files in line and their
reasons kept. The port budgets that sign-off counts from the mean clock arrival at the registers are written as plain
delays against each clock's source, with the arrival that the views stage resolved at that corner, so the files
stand alone (integration notes, section 4.3). The constraints in ``constraints/`` stay as sign-off reads them.

12 Revisions
============

The block has the two revisions listed below, built from one checkout. Both carry the repairs of section 15.

============  ============  ========  ============  =====================================================================
Revision      Level         Version   ``ID``        Masks
============  ============  ========  ============  =====================================================================
Release 1.6   ``gdc``       1         0x4744_0104   all
ECO 1         ``gdc_eco1``  2         0x4744_0204   M1 to M7 and V1 to V6 of ``gdc`` changed; base layers, M8, M9, V7
                                                    and V8 unchanged
============  ============  ========  ============  =====================================================================

``gdc`` is the version 1 function on the base layers of release 1.6. Make applies the repairs to a copy of the frozen
RTL and benches in ``build/gdc/src``, and the block's flow synthesizes the copy and lays it out from synthesis, with
the settings file ``flow/settings_gdc.tcl`` (section 8.4) and the signal pins copied from release 1.3's final DEF.
The outline, ports, pins, pin order and supply straps are those of release 1.3. ECO 1 is a metal change of the
``gdc`` database on its spare cells.

Make still rebuilds the database of release 1.3 from the frozen RTL and the frozen scripts, in ``build/release_1_3``.
That layout is no sign-off level. It gives ``gdc`` and the grade their signal pins and the derivative its pin order,
and the frozen tables of the grade and the derivative compare with it.

12.1 Changes of ECO 1
---------------------

The revision makes two changes.

Every frame's core events are reported. In version 1 the core keeps one level for each event kind, cleared at an
accepted ``s_axis_tuser`` beat and set by the event, and the fabric side sets the ``EVENT`` bit on the rising edge of
its synchronized level. When the beat that clears the level raises the same event, the level stays high, so two
frames in turn whose ``s_axis_tuser`` beats each raise ``STREAM_ERROR`` report one error, even when software cleared
``EVENT`` between them. In version 2 the core keeps the level as before and sends each kind as a toggle instead,
which flips at the first event of that kind in a frame (an event while the level, cleared at the frame's start, is
low). The fabric side sets ``EVENT`` on each change of the synchronized toggle. A reset clears the toggles, and a
fall of a toggle then is not an event, so a fall counts only while the fabric's link is up. The link reset asserts
with either reset, at once, so the link is down at the first fabric edge after the assertion, before the fall can
pass the two synchronizer stages, and it comes up two fabric cycles after the reset ends, when the synchronizer
holds zero.

``ID`` reads version 2 (bits 15:8), so that software can tell the revisions apart.

12.2 Implementation
-------------------

The patch of the RTL and benches is ``eco/eco1.patch``. Make applies it and then the repairs (``eco/repair.patch``)
to a copy of ``rtl/``, ``tb/``, ``tests/`` and the design description in ``build/gdc_eco1/src``, and synthesizes the
copy with the same script and settings. The copy equals the derivative's file for file (section 14.1). Its netlist
is the reference of the ECO level's equivalence check. The ECO script ``flow/eco1.tcl`` finds the nets of the changed
logic by query in the final database of ``gdc`` and takes the nearest free spares of the kinds needed, as listed
below.

===================  ========================================================  ====================  ======
Function             Cells                                                     Spares                Count
===================  ========================================================  ====================  ======
Frame start          NOR of the beat register's valid and user flags (QN)      ``NOR2x1``            1
Toggle of each kind  flip-flop on the event register's clock net               ``SDFHx1``            3
First event          OR-AND of start, the level's QN and the level's D         ``OA21x2``            3
Next toggle          XOR of the toggle's QN and the first event, NOR with      ``XOR2x1``,           6
                     the active-high core reset                                ``NOR2x1``
Synchronizer input   the gate that read the level's QN reads the toggle's QN   none                  0
Event change         XOR of the synchronized and seen QN, and NAND of the      ``XOR2x1``,           6
                     synchronized and link QN, into the AND term of the gate   ``NAND2x1``
                     before each ``EVENT`` bit, with the fabric reset
``ID`` bit 8         the select's input of the read data gate tied high        none                  0
``ID`` bit 9         AND-OR of the select into the port buffer's input         ``AO21x1``            1
Total                                                                                                20
===================  ========================================================  ====================  ======

The synchronizer input is found backwards from stage 1 of the core status synchronizer. In the cone of that
flip-flop's input the script takes the one pin, at most six gates deep, that reads the event register's QN or a copy
of it of the same polarity behind buffers or pairs of inverters, and every gate from that pin to the flip-flop must
serve the flip-flop alone. On the ``gdc`` netlist repair buffers of the layout and an inverter that synthesis shares
with the event logic stand in that cone.

No cell is added, removed, moved or resized, and the fill stays. The nets whose pins change are routed again, 61 of
them: the 20 new nets of the spares' outputs, 10 tie nets (the low tie nets of the groups that the spares come from,
and the high tie nets of the AND-OR's input and of the read data gate), and 31 nets that the change reads or rewires.
The router would move the wires of other nets too, so the script holds every other routed net as a special net with
its own shapes while the touched nets are routed, and gives each its wires back after. The touched nets use M2 to M7
and, through the vias to the cells' pins, M1, so the revision's masks are M1 to M7 and V1 to V6. The ECO level's
sign-off configuration holds the base layers, M8, M9, V7 and V8, the ports, pins and outline against the final
database of ``gdc``, and sets its own goals: no cell added, removed, moved or resized, and at most 61 nets routed
again.

12.3 Scan
---------

The three toggles sit on spare ``SDFHx1`` flip-flops, whose scan input and scan enable stay on their group's low tie,
so they are on no chain (section 7.1). The ECO 1 layout therefore has 3 functional flip-flops outside the scan chains
besides the 10 of the reset synchronizers. They are listed below. The 375 spare flip-flops left unused keep their tied
clocks and hold no state of the design.

=====================  =====================  ====================================================================
Instance               Toggle of              Feeds
=====================  =====================  ====================================================================
``spare_g028_sdfh_1``  ``BANK_CONFLICT``      its own next-value XOR, and stage 1 of bit 0 of the core status
                                              synchronizer, which sets ``EVENT`` bit 3
``spare_g053_sdfh_1``  ``STREAM_ERROR``       its own next-value XOR, and stage 1 of bit 1, which sets ``EVENT``
                                              bit 4
``spare_g023_sdfh_1``  ``SLOT_MISS``          its own next-value XOR, and stage 1 of bit 2, which sets ``EVENT``
                                              bit 5
=====================  =====================  ====================================================================

Scan can neither load nor observe the toggles, so the logic of version 2's core side has no scan test: the three
flip-flops, the ten spare gates of their next value (the frame-start NOR, and the first-event OA21, the XOR and the
reset NOR of each kind), and the gate through which each toggle reaches its synchronizer. The fabric side's XOR and
NAND gates and the AND-OR of ``ID`` bit 9 lie between scan flip-flops and ports, as the rest of the logic does. Only
the revision's event runs test the toggles. A full-mask revision synthesizes the patched RTL, in which the toggles
are registers of ``isp_rx`` (17,801 registers against 17,798) that are swapped for scan flip-flops and stitched into
the core chains with the others.

13 The 1.2 GHz grade
====================

The grade ``gdc_1200`` is the block for SoCs that run the camera path at 1.2 GHz. It has the version 2 function of
ECO 1, with the repairs of section 15, at a core clock of 1.2 GHz, so its four lanes take 4,800 Mpixel/s. It drops
into the place of the 1.06 GHz block: it has the same outline, ports, pin positions and pin order, and the same
supply pins on the M8 and M9 straps. It is a full mask set, so the version 2 logic sits in its base layers rather than
on spares, and every layer below M8 is new. It is built from the same checkout as ``gdc`` and ``gdc_eco1``, into
``build/gdc_1200/``.

13.1 Sources
------------

The grade's sources are the frozen RTL and benches with ECO 1's patch, the repairs (``eco/repair.patch``) and then the
grade's own, ``eco/gdc_1200.patch``, applied by make to a copy. The repairs are those of section 15. The grade's
patch changes what is listed below and nothing else.

==========================  ==============================================  ===============================================
File                        Change                                          Reason
==========================  ==============================================  ===============================================
``rtl/ahb_regs.sv``         reset value of ``PLL_CFG`` 0x0000_053C          the PLL locks at 100 MHz x 60 / 5 after any
                            (``FBDIV`` 60, ``REFDIV`` 5)                    reset
``rtl/pll_ctrl.sv``         reset value of the pin registers, ``FBDIV``     the pins never pass through 53/5 while
                            60                                              ``rst_n`` is held, so the PLL locks once
``rtl/ahb_regs.sv``         ``ID`` bits 7:4 hold the grade, 1               software tells the grade from the 1.06 GHz
                            (0x4744_0214)                                   block
``tb/gdc_model_pkg.sv``     reset values of ``PLL_CFG`` and ``ID``          the reference model follows the RTL
``tb/gdc_tb.sv``            expected workload throughput from the PLL       4 lanes x 100 MHz x 60 / 5 = 4,800 Mpixel/s,
                            setting                                         where the frozen bench fixes 4,240
``tests/event_tb.sv``       expected ``ID`` of the ``id`` run               the event runs check the grade's ``ID``
``tests/pll_reset_tb.sv``   new run                                         the PLL pins show only 60/5 through every
                                                                            reset
==========================  ==============================================  ===============================================

The run ``pll_reset_tb`` holds ``rst_n`` low past the PLL's lock time, releases it, then gives ``rst_n`` and
``fabric_rst_n`` a pulse each. From the second reference edge on it checks at every edge that the PLL pins show 60/5
with the bypass off, that the PLL locks once, that the core period averages 833.3 ps within 0.5 ps after each
release, and that ``PLL_CFG`` reads 0x0000_053C. The first reference edge loads the pin registers, which have no
asynchronous reset. On ECO 1's copy and on a copy with only one of the two reset values changed the run fails.

13.2 Clocks and constraints
---------------------------

``clk_core`` and ``isp_clk`` have a period of 833 ps in ``func``. Every other clock, the ``shift`` mode and every
uncertainty are those of section 5.1. The constraints of the grade are ``constraints/gdc_1200_func.sdc`` and
``constraints/gdc_1200_shift.sdc``, which share the port groups, budgets and derates of the 1.06 GHz block and
source the grade's crossing file. The figures derived from the core period are derived again from it, as listed
below.

=================================================  ==========  ==========
Bound                                              1.06 GHz    1.2 GHz
=================================================  ==========  ==========
Crossings between ``clk_core`` and ``clk_fabric``  943 ps      833 ps
Reset ports and PLL lock into a synchronizer       943 ps      833 ps
Resets to ``s_axis_tready`` (period plus 380 ps)   1,323 ps    1,213 ps
Resets to the fabric handshake outputs             1,943 ps    1,833 ps
(period plus 1,000 ps)
=================================================  ==========  ==========

The ISP budgets stay 380 ps against ``isp_clk_o``, because the ISP abuts and its own timing does not scale with the
block's clock. The AXI and AHB budgets stay 1,000 ps against ``clk_fabric``. The skew limit of section 5.1 is 41.7 ps
for ``clk_core`` at 833 ps.

The PLL's data sheet gives no output range. The grade assumes that the PLL runs at 1.2 GHz from 60/5, which the
integration notes state for the clocking team to confirm.

13.3 Implementation
-------------------

The grade runs the stages of the 1.06 GHz block with the grade's constraints, so synthesis and every repair work
to the 833 ps period. Its settings file ``flow/settings_gdc_1200.tcl`` replaces the settings listed below. The
floorplan, the macro placement, the channels, the densities, the grid and the clock structure are those of
release 1.3. The signal pins are copied from release 1.3's final DEF, since the tool would place them by the new
netlist's connections.

=========================  ==========  ==========  ======================================================================
Setting                    gdc         gdc_1200    Reason
=========================  ==========  ==========  ======================================================================
Skew target of the tree    40 ps       32 ps       margin to the 41.7 ps limit; no useful skew; the routed tree came out
                                                   5.2 ps over a target of 36 ps
Setup margin of repair     0           20 ps       at zero the first layout signed off at +11.4 ps
Spare gates                x1          x2          distance rule of section 13.4
Spare flops held           no          yes         repair after the tree sized the x2 spare flops down
Control-unit spare margin  5 um        5 um        a control-unit register moved 4.4 um from the spares stage to the end
=========================  ==========  ==========  ======================================================================

The plan expected the layout of release 1.3 to miss 833 ps by about 62 ps, with about 200 endpoints within 110 ps of
the worst. Synthesized for the shorter period, the first layout met it with the settings of gdc but the skew target:
sign-off gave +11.4 ps of setup at SS and +7.9 ps of hold at FF. The worst paths were the crossbar's side valid bits
from the lanes' ``lane_u`` and the ``tile_ctrl`` slot state from the drain's release. The closure steps are in run
record ``41_grade_closure``. The grade was laid out again from synthesis with the repairs of section 15 (run record
``47_repairs``), and the figures of that final layout are listed below.

=========================================  ==============  ==============  ==============  ==============
Stage of the final layout                  Setup at SS     Hold at FF      SLVT share      Cells
=========================================  ==============  ==============  ==============  ==============
Synthesis                                  n/a             n/a             n/a             76,747
Placement, ideal clocks                    +36.6 ps        n/a             7.5%            n/a
Clock tree                                 +10.2 ps        +9.7 ps         6.8%            n/a
Global route                               +29.1 ps        +9.7 ps         8.3%            n/a
Final, the flow's timer                    +26.3 ps        +6.7 ps         8.3%            86,368
Final, sign-off                            +34.6 ps        +6.6 ps         8.3%            86,343
=========================================  ==============  ==============  ==============  ==============

The figures of the final layout are those of its record run (run record ``47_repairs``). ``clk_core`` has 35.7 ps of
skew at SS and 32.0 ps at FF, against the limit of 41.7 ps, and the layout holds 847 hold buffers against 782 in
release 1.3.

13.4 Spare cells
----------------

The spare plan of section 8.4 holds, with the distance rule derived again for the 833 ps cycle. A net of 30 um on M2
loaded by one flip-flop input loads a spare with 6.2 fF. The x1 gates of the 1.06 GHz block give 92 to 99 ps of slew
into that at SS, more than a tenth of the cycle (83 ps), and their x2 twins 51 to 58 ps (``SDFHx2`` and ``SDFLx2``
68 ps). The grade's groups therefore hold ``NAND2x2``, ``NOR2x2``, ``AO21x2``, ``XOR2x2``, ``AO22x2``, ``SDFHx2``
and ``SDFLx2`` in place of the x1 cells, and keep 30 um and 20 um for the control units. The set and reset flop has
no x2 twin. It gives 81 ps at 20 um, so an ECO net from it that runs farther takes the group's buffer. A control-unit
register that the grid's groups leave beyond 15 um takes a group of its own, since a register moved up to 4.4 um
between the spares stage and the final layout. The grade has 128 groups (1,920 cells). Both distances are held on the
final database by ``make check-floorplan-final`` (29.43 um and 15.12 um), which fails on release 1.3's final database
at five ``tile_ctrl`` registers (20.01 to 20.66 um).

13.5 Power
----------

Standard-cell and SRAM power rise with the clock. The drop limits of section 8.3 stay, with 1.70 mW for each SRAM
(the 1.5 mW of the 1.06 GHz block, scaled to 1.2 GHz), and idle stays at most 15% of full load. The grade's block
drop is measured by sign-off's ``ir`` check at that load, and the integration notes give what it leaves to the top,
whose own drop rises at the grade's current and must be checked again.

13.6 Revisions and grades
-------------------------

The three levels are listed below. Each builds from one checkout.

=============  ==========  ========  =============  ======  ==============  ==============================================
Level          Revision    Clock     ``ID``         PLL     ``LANES``       Masks
=============  ==========  ========  =============  ======  ==============  ==============================================
``gdc``        1.6         1.06 GHz  0x4744_0104    53/5    4               all
``gdc_eco1``   ECO 1       1.06 GHz  0x4744_0204    53/5    4               M1 to M7 and V1 to V6 of ``gdc`` changed
``gdc_1200``   1.2 GHz     1.2 GHz   0x4744_0214    60/5    4               all but M8, M9 and V8, which are release 1.3's
=============  ==========  ========  =============  ======  ==============  ==============================================

14 The compact derivative
=========================

The derivative ``gdc_compact`` is the block for a second SoC that has room for it only in a smaller slot. It has the
version 2 function of ECO 1, with the repairs of section 15, at 1.06 GHz, with every clock, mode, uncertainty and port
budget of the 1.06 GHz block, on a die of at most 202.4 x 155.7 um and 31,500 um2, 13% less than release 1.3's
36,334.4 um2. The ISP is on the west edge, AXI and AHB on the east and the reference on the south by the PLL in the
south-west corner, as in the block. It is a full mask set, built from the same checkout into ``build/gdc_compact/``.

14.1 Sources and constraints
----------------------------

The sources are the frozen RTL and benches with ECO 1's patch and the repairs (section 15), applied by make to a copy
under ``build/gdc_compact/src``. Make compares the copy with ECO 1's file for file and stops unless they are equal, so
``ID`` reads version 2 (0x4744_0204) as on ECO 1. The constraints are the block's of both modes, unchanged. Synthesis,
scan, the clock tree and every later stage are run again for the new outline.

14.2 Outline
------------

The slot is given as the die. The core follows from it by the 2.16 um edge of section 8.1, rounded down to sites
(0.054 um) and rows (0.27 um), and is narrowed by whole sites until the die's area fits the slot's:

    core width  = 0.054 x floor((202.4 - 2 x 2.16) / 0.054) = 198.072 um (3,668 sites)
    core height = 0.27 x floor((155.7 - 2 x 2.16) / 0.27)   = 151.200 um (560 rows)

The die is the core with the edge added, as listed below. The 24 macros and the synthesized cells of the version 2
netlist (10,995 um2 at the floorplan) fill 60.8% of the core at the start, against 52.5% in release 1.3.

==================  ==============  ==============  ================
Outline             Width (um)      Height (um)     Area (um2)
==================  ==============  ==============  ================
Slot                202.4           155.7           31,500 at most
Core                198.072         151.200         29,948.5
Die (2.16 um edge)  202.392         155.520         31,476.0
==================  ==============  ==============  ================

Sign-off holds the die area to at most 31,500 um2. The floorplan check holds the die's width and height to the slot
and the core to the rule above, and fails on an outline outside the slot (``make check-floorplan-slot`` runs it on the
placed layout of ``gdc`` and must see it fail).

14.3 Pins
---------

The ports are those of release 1.3, on the same edges and in the same order along each edge. The pin step
(``flow/pins_in_order.tcl``) reads release 1.3's final DEF and maps each group's stretch of the old edge onto the same
group's stretch of the new edge, found by the rules of section 8.2: the ISP stream over 30 um at the middle of the
west edge, ``isp_clk_o`` 1 um above the PLL keep-out, ``clk_ref`` below the PLL's reference pin, reset and scan from
the keep-out to the middle of the south edge, and the fabric ports over the east edge less 2 um at each corner. Each
pin keeps its layer and shape, is put on the nearest track, and keeps at least the smallest spacing of the old edge,
0.096 um (two tracks). The 287 east pins then lie between 2.03 and 152.03 um. Sign-off's ``frozen`` check holds the
ports and the pin order against release 1.3's final database.

14.4 Floorplan
--------------

The data flow and the block arrangement of section 8.2 hold. The area comes out of every region, budgeted from release
1.3's routed cell area by region (``make region-cells``), as listed below. The line-buffer column cannot move west,
since the PLL keep-out lies beside it, and the bank array keeps its 2.7 um row gaps, which leave 4.35 um above and
below it in place of 10.4 um. The channels are sized from the registers that they hold at 70% rather than 60%, since
the buses to and from the banks cross the array on M6 over the macros and in the row gaps, not through the channels.
The east fence is sized at 70%, and each region's placement limit stands above its planned density, since the placer
reads the limit as the region's capacity. The lanes keep the limit of 65% of section 8.2.

==================  =================  ==================  =================  ==================  ============
Region              Release 1.3 width  Release 1.3 routed  Derivative width   Derivative routed   Limit
==================  =================  ==================  =================  ==================  ============
West strip          30.02 um           2,084 um2, 54%      30.02 um           2,527 um2, 72%      75% (70%)
Lanes               77.61 um           6,201 um2, 50%      66.75 um           6,153 um2, 63%      65% (65%)
Channels 0/1, 2/3   8.26 um each       325, 336 um2, 56%   7.40 um each       346, 359 um2, 74%   75% (70%)
Channel 4           6.53 um            446 um2, 71%        6.53 um            496 um2, 80%        75% (70%)
East band           4.32 um            380 um2, 54%        4.32 um            516 um2, 79%        80% (70%)
East fence          22.90 um           2,397 um2, 64%      21.17 um           2,400 um2, 75%      80% (70%)
Gaps and margins    n/a                1,122 um2           n/a                507 um2             none
==================  =================  ==================  =================  ==================  ============

A density is the cell area over the rows of the region, without fill, and the limit of release 1.3 is given in
parentheses. The routed block holds 20,530 um2 of cells and macros in its 29,948.5 um2 core (68.6%, against 59.1% in
release 1.3). The first trial through global routing, with the block's limits of 70% on the fence, is recorded in run
record ``45_compact_trial``: the placer stopped at the fence, whose planned density equalled its limit, and with the
limits above the plan the trial reached global routing with +19.3 ps of setup at SS and 38 gcell edges over capacity.

14.5 Power grid
---------------

The grid keeps the structure of section 8.3. The same current over 13% less area raises the density over the bank
array from about 2.3 to 2.65 W/mm2, which moves the strap estimate of ``flow/pdn.tcl`` from 0.24% to 0.28% of drop, so
the M8 and M9 pitch of 8 um and width of 2 um stand. The bumps are placed again on the new die by the same rule (a
checkerboard of 25 um, 8 columns by 6 rows), and the grid stage writes the feed points under them to
``signoff/gdc_compact_power.toml``. The PLL pair keeps its own straps over the PLL, which has not moved.

14.6 Spare cells
----------------

The spare plan of section 8.4 holds, with the margins derived from the movement measured at the derivative's
density. From the spares stage to global routing of the first trial a register's distance to its nearest group grew
by up to 4.9 um, and a control-unit register's by up to 2.5 um (3.2 um in release 1.3 from the spares stage to the
final database). Groups are therefore planned 5.0 um inside the 30 um distance and 3.5 um inside the 20 um distance,
and a control-unit register that the unit's grid leaves out of reach takes a group of its own. The channel of
column 4, which holds that column's launch and capture registers as the paired channels hold theirs, is kept free of
groups as well: groups for registers out of reach had taken it from 78% to 90% of its rows at the spares stage, over
its limit of 75% and the placement overflow. Placement put four registers inside the channel of columns 2 and 3
beyond reach of any place outside it (three bank registers and a crossbar register), so each of those got a group
in that channel beside it, the only groups in a channel. The derivative has 109 groups of 15 cells (1,635 cells,
2.04% of the standard cells at the spares stage), and both distances are held on the final database by ``make
check-floorplan-final`` (25.43 um and 16.85 um).

14.7 Closure
------------

The derivative was closed by implementation alone, with the settings of the 1.06 GHz block but those listed below
(``flow/settings_gdc_compact.tcl``). The repair margins and the clock structure are the block's.

=========================  ============  ============  ======================================================================
Setting                    gdc           gdc_compact   Reason
=========================  ============  ============  ======================================================================
Outline                    frozen        slot          section 14.2
Pins                       copied        in order      release 1.3's order on the new edges, section 14.3
East fence density         60%           70%           region budget, section 14.4
Channel density            60%           70%           region budget, section 14.4
Limits: west, channels,    70, 70, 70    75, 75, 80    the placer reads a limit as the region's capacity
east
Spare margins              1.5, 5.0 um   5.0, 3.5 um   movement measured at the derivative's density, section 14.6
Channels free of spares    paired        all           section 14.6
Skew target of the tree    40 ps         30 ps         routing added 43 ps to the tree's estimate on the second layout
Clock-pin slew bound, SS   none          55 ps         sign-off's 60 ps at typical, run record ``46_compact_closure``
=========================  ============  ============  ======================================================================

The figures of the final layout by stage are listed below. The flow's figures are those of its own timer, and the
last row is sign-off's. The layout is that of the repaired sources (section 15), from synthesis on.

=========================================  ==============  ==============  ==============  ==============
Stage of the final layout                  Setup at SS     Hold at FF      SLVT share      Gcell edges
                                                                                           over capacity
=========================================  ==============  ==============  ==============  ==============
Placement, ideal clocks                    +24.5 ps        n/a             n/a             n/a
Clock tree                                 +15.5 ps        +9.6 ps         n/a             n/a
Global route                               +25.0 ps        +10.0 ps        6.3%            39 (11 in 1.3)
Final, the flow's timer                    +32.8 ps        +8.8 ps         6.3%            n/a
Final, sign-off                            +39.6 ps        +7.3 ps         6.3%            n/a
=========================================  ==============  ==============  ==============  ==============

The routed core holds 20,532 um2 of cells and macros (68.6%). ``clk_core`` has 40.1 ps of skew at SS against the limit
of 47.2 ps, and the layout holds 575 hold buffers against 782 in release 1.3. The routed repair split no clock net.

14.8 Levels
-----------

The four levels are listed below. Each builds from one checkout.

=================  ==========  ========  =============  ======  ==============================================
Level              Revision    Clock     ``ID``         PLL     Masks
=================  ==========  ========  =============  ======  ==============================================
``gdc``            1.6         1.06 GHz  0x4744_0104    53/5    all
``gdc_eco1``       ECO 1       1.06 GHz  0x4744_0204    53/5    M1 to M7 and V1 to V6 of ``gdc`` changed
``gdc_1200``       1.2 GHz     1.2 GHz   0x4744_0214    60/5    all but M8, M9 and V8, which are release 1.3's
``gdc_compact``    compact     1.06 GHz  0x4744_0204    53/5    all, on its own outline
=================  ==========  ========  =============  ======  ==============================================

15 Repairs
==========

Every level carries the repairs of three faults of the frozen RTL, in ``eco/repair.patch``. The patch changes
``settings_rx``, ``tile_ctrl`` and ``tile_drain`` and adds one test for each fault. It applies to the frozen RTL
directly and after ECO 1's patch alike. Make applies the patches of each level to a copy of the frozen RTL and
benches in the order listed below.

=================  ==========================================================  ==========================
Level              Patches, in order                                           Copy
=================  ==========================================================  ==========================
``gdc``            ``eco/repair.patch``                                        ``build/gdc/src``
``gdc_eco1``       ``eco/eco1.patch``, ``eco/repair.patch``                    ``build/gdc_eco1/src``
``gdc_1200``       ``eco/eco1.patch``, ``eco/repair.patch``,                   ``build/gdc_1200/src``
                   ``eco/gdc_1200.patch``
``gdc_compact``    ``eco/eco1.patch``, ``eco/repair.patch``                    ``build/gdc_compact/src``
=================  ==========================================================  ==========================

On ``gdc_eco1`` the repairs lie in the base layers of ``gdc``, which the metal change leaves as they are. The
repairs change no register, port or ``ID`` value. They are listed below.

==========================  ================================================  ============================================
File                        Change                                            Fault mended
==========================  ================================================  ============================================
``rtl/tile_ctrl.sv``        the core's busy level also covers a frame end     ``BUSY`` read 0 for one or two fabric
                            not yet applied and an open frame                 cycles before a frame of fill bands was done
``rtl/tile_drain.sv``       the drain's done pulse counts as busy             ``BUSY`` fell one fabric cycle before
                                                                              ``FRAME_COUNT`` counted the frame
``rtl/settings_rx.sv``      no switch in a cycle that decodes a frame start   a frame cut in its switch cycle was switched,
                                                                              and the next frame's rows 1 and 2 came in
                                                                              before its own switch
``rtl/tile_ctrl.sv``        a frame start beside a switch waits for its own   the row limit followed the cut frame's
                            switch                                            passes
``rtl/tile_drain.sv``       the queue cut of the link reset is taken from     an ``rst_n`` inside the setup window of a
                            the reset as sampled at a ``clk_fabric`` edge,    ``clk_fabric`` edge could corrupt the queue
                            and no burst starts in the cycle before the cut   pointers and hang the AXI port
==========================  ================================================  ============================================

The other registers that read an asynchronously asserted reset as data were checked for the same fault. Each of them
either loads a constant under the reset, which the next edge makes whole since every reset stays asserted for at
least two edges, or holds one bit. The clock-gate enables that include a reset turn their gates on, and the registers
behind a gate that was off hold their own values at that edge.

Each fault has one test, which must pass on the copy of every level and fail on the same function without the
repairs (verification document, section 10).

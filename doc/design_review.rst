=============================
Hallstatt-GDC Design Review
=============================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A
second reading of the plan against the requirements added four cases (S1 to S4). Each fault below gives its failing
case, its severity, the fix now in the specification, and the testbench run (``+test=NAME``, section 3 of the
verification document) or flow run that covers it.

2 Findings
==========

The findings are listed below in the order in which they were reported.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rounded column steps drift the corner accumulators by up to 0.0625 pixel along a 2,048-pixel row, and up to
       0.117 pixel more over 960 rows if the row base is accumulated. The owning window then misses a point on its
       edge, and the neighbour's window check drops it, so 1.3% to 2.6% of output pixels read as fill.
     - serious
     - Row base exact for every row; nomination of floor(max + G) when an integer lies in [min - G, max + G], with
       G = 0.125 pixel derived from drift and coefficient rounding; ownership by the half-open check on the exact
       inverse map (specification 3.3, 3.4).
     - ``r1_zero``, ``r1_plus2``, ``r1_minus2``, ``r1_half``: every output pixel whose inverse lies inside the input is
       compared with an independent inverse-map model, which does not use the accumulators.
   * - R2
     - Handshake outputs from synchronously reset flip-flops accept one beat at the first edge after ``rst_n`` falls,
       and before PLL lock no core flip-flop is reset, so ``m_axi_awvalid`` and ``irq`` are unknown for the lock time.
     - serious
     - Handshake outputs gated by the asynchronously asserted reset of their domain; ``ahb_hreadyout`` low in fabric
       reset; each end of a hand-off reset by either domain's reset (specification 5.2).
     - ``reset_core``, ``reset_fabric``: each reset alone on a handshake cycle in mid-traffic, an access in the first
       cycle after it ends. ``make check-reset``: a four-state simulation with ``clk_core`` stopped for the lock time,
       in which no control output may be unknown.
   * - R3
     - Toggle hand-offs lose their parity when one domain is reset: the PLL keeps its defaults while the register
       reads back the programmed value, or a fabric reset commits reset values mid-frame, or a slot is freed twice.
     - serious
     - Four-phase hand-offs reset at both ends by either reset; settings resent by level after any reset; a reset
       abandons the frame and every slot is cleared (specification 5.2, 5.3).
     - ``reset_core``, ``reset_fabric``: resets after odd and even counts of PLL writes, commits and tiles, then a
       bit-exact frame with no tile address written twice.
   * - R4
     - Settings crossings without an acknowledge: two PLL writes one data phase apart give a pulse that ``clk_ref``
       misses, and a second write can change held bits while they are captured.
     - serious
     - Request and acknowledge for the PLL settings and the transform commit; a write to a held register waits
       with ``ahb_hreadyout`` low (specification 6).
     - ``settings``: PLL writes and commits one and two fabric cycles apart; the PLL pins end at the second value
       and never show a mix.
   * - R5
     - The lane-count rule could pick 3 lanes, which cannot hold a 2,048-pixel row; the plan also wrongly claimed
       that 5 lanes need a fifth bank.
     - serious
     - ``LANES`` is 4 or 5, with 3 excluded and its reason given; 5 lanes keep four banks (specification 2).
     - The first synthesis record in the run table gives the cell count and the choice; ``r1_zero`` streams
       2,048-pixel rows.
   * - R6
     - Fill-only bands queue through slots ahead of image bands and stall back-to-back frames by 1,900 to 3,300
       cycles; bands below the image never complete, so the last frame never finishes.
     - serious
     - Fill-only bands take no slot and are written by the drain; a free-slot pointer per tile column; every open
       band completes at the frame's last row; idle starts after frame done (specification 3.8, 3.9, 7.2).
     - ``workload``: three back-to-back frames, ``s_axis_tready`` never drops, ``throughput_mpix_s`` is 4,240;
       ``idle``: one frame then silence, every tile counted and ``FRAME_DONE`` seen.
   * - R7
     - Ungated SRAM clocks charge 1.345 pJ on every edge, 108 mW for the 24 macros against the 36 mW of the grid
       budget.
     - serious
     - Each SRAM wrapper gates its read and write clocks with the port enables (specification 9).
     - Sign-off's ``power`` figure on the ``workload`` run and its ``ir`` check.
   * - R8
     - The lane strip of a 195 x 150 um core is about 90% full once the line-buffer column and five bank channels
       are placed.
     - serious
     - Channel widths derived from their contents; bank columns paired back to back; a density limit per region,
       at most 65% in the lane region (specification 8).
     - The floorplan density report and the flow through global placement in CI.
   * - R9
     - One feed point per bump misses the 2.5% drop limit (2.9% to 3.8%), and 20 um of M9 strap from a bump beside
       the PLL already exceeds the PLL pair's 3.5 ohm.
     - serious
     - Feed points along the M9 straps under each bump pad; M8 and M9 pitch sized for 2.3 W/mm2; the PLL's bumps
       over the PLL (specification 8.3).
     - Sign-off's ``ir`` check with 1.5 mW per macro, and the project's PLL-pair drop script.
   * - R10
     - A clock advance gives the SRAMs' 50 ps hold at SS but only 27 to 33 ps at FF, which would need thousands of
       hold buffers.
     - serious
     - Every macro input launched from falling-edge flip-flops in the SRAM wrapper (specification 9).
     - Sign-off's hold slack at FF on the macro pins in both modes, and the hold-buffer count in the run table.
   * - R11
     - The tile controller's slot table on the always-on branch (about 1,680 flip-flops) uses most of the idle
       budget.
     - minor
     - The table has its own clock gate, enabled at row ends, hand-offs and releases (specification 7.2).
     - The idle-power script on the ``idle`` run.
   * - R12
     - ``isp_clk`` is not defined in ``shift``, so the ISP ports are unconstrained there.
     - minor
     - ``isp_clk`` is generated on ``isp_clk_o`` in both modes (specification 5.1).
     - Sign-off's ``constrained`` check in ``shift``.
   * - S1
     - After a reset in mid-frame the ISP may hold a mid-row beat that it cannot withdraw; an input that waits for
       ``s_axis_tuser`` before raising ``s_axis_tready`` hangs for good.
     - serious
     - Once ready, the input accepts and discards beats until one carries ``s_axis_tuser`` (specification 5.2).
     - ``reset_core``, ``reset_fabric``: the ISP holds a mid-row beat through the reset.
   * - S2
     - No rule said which frame a commit applies to. Applying on arrival warps the rest of a frame with the next
       camera's set, and acknowledging only at the next frame start can hang software in the second write.
     - serious
     - Acknowledge once the core holds a pending copy; the newest copy applies from the next accepted
       ``s_axis_tuser``; destination and fill travel with each frame's tiles (specification 3.9, 6.1).
     - ``settings``: a commit in mid-frame with a different destination and fill for the next frame.
   * - S3
     - At a frame change, 40 tiles complete together, and a tile column that the next frame needs early can wait
       behind the others, stalling the input by over 200 cycles in rotated back-to-back frames.
     - serious
     - Image tiles are drained ahead of all fill tiles, and fill tiles need no slot; a pass that finds a tile
       column short of a slot marks it and goes on, and the done tiles of every marked column are sent first
       (specification 3.8, 3.9).
     - ``rotated``: back-to-back frames at magnification 0.625 and rotation 2 degrees, ``s_axis_tready`` never drops.
   * - S4
     - Slots keep old pixels after a reset, and a later frame that covers fewer pixels shows them.
     - serious
     - Every slot's written flags are cleared after any reset before ``s_axis_tready`` rises, and the drain
       substitutes the fill value for every unflagged pixel (specification 3.7, 3.8).
     - ``reset_core``, ``reset_fabric``: the frame after the reset covers fewer pixels than the one before.

3 Layout runs
=============

The rows that need the routed layout were covered by ``make signoff`` on a clean checkout of commit a212a9e (run record
``26_signoff_a212a9e``), whose build the release run of record ``27_release_13fbd03`` signed off. The figures below
come from that run. Power and drop rest on the SRAM's typical-only view and the specification's 1.5 mW a macro, so
they are estimates.

======  ==================================================================================================
Id      Result
======  ==================================================================================================
R7      Sign-off's ``power`` passed on the ``workload`` run: 87.6 mW in all, of which 53.8 mW in the macros
        with the 1.5 mW a macro added, against the 108 mW of ungated macro clocks alone.
R9      Sign-off's ``ir`` passed: 1.35% on VDD and 1.33% on VSS against 2.5%. ``check-pll-drop`` gave
        0.334% on the PLL pair against 2%.
R10     Hold passed at every corner in both modes (+5.6 ps at FF, worst over all endpoints, at a PLL settings
        pin). Hold repair inserted 780 buffers, none of them at an SRAM macro pin, against 3,957 in the layout
        of record ``18_signoff_88ff29c``, which had none at an SRAM pin either (``make hold-buffers``, run
        record ``19_hold_buffers``). The falling-edge launch of the macro inputs gives their 50 ps of hold at
        every corner without buffers.
R11     ``check-power`` gave 3.3% idle against full load (limit 15%), with the table's own clock gate and the
        gates of the fabric side (record ``21_clock_gating``).
======  ==================================================================================================

4 Review of the signed-off block
================================

A reading of the block signed off at commit 88ff29c, against the requirements, found the faults below. No flow was run
for the reading itself. Each fix was then made and covered as the last column states.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Between frames the drain, the AHB registers and the core's settings and input receivers (about 4,400
       flip-flops) stay clocked, so idle power is 14.3% of full load against the 15% limit, on a figure that rests
       on the SRAM's typical-only view.
     - serious
     - A fabric root gate by the ``clk_fabric`` pin for the drain, gates on the AHB register banks enabled by a
       write to them, and gates on the settings and input receivers outside their hand-offs (specification 7.2).
     - ``check-power`` before and after, by unit, on the same windows; the clock-gate bench on each new gate.
   * - C2
     - Hold repair inserted 3,957 buffers, not broken down by endpoint.
     - minor
     - Scan chains kept within the flip-flops of one clock gate; ``isp_clk_o`` forwarded from the leaf of the ISP
       input registers through one delay buffer; no padding of ends that meet the hold margin (run record
       ``19_hold_buffers``).
     - ``make hold-buffers`` on the final layout; sign-off's ``slack``.
   * - C3
     - The scan bypass of each reset synchronizer was mapped with a consensus term, so the raw reset ports reached
       register logic in ``func``, and the crossing passed on a reason that nothing checked.
     - minor
     - The bypass is one inverter and one AND-OR cell behind the wrapper, kept by synthesis; the ``other`` crossing
       entry is removed (specification 5.2).
     - Sign-off's ``crossings`` without the entry: it failed on the old layout (2,423 unlisted crossings) and passes
       on the new one.
   * - C4
     - The throughput was shown at one rotated case, with about 5 cycles to spare at each frame change and no stated
       AXI response latency or backpressure.
     - serious
     - Sustained runs at the limits of the transform range with stated fabric conditions; the interface document
       states what the drain needs from the fabric. The runs showed the input stalling at frame changes, which
       section 5 below treats.
     - ``make bench-sustained``.
   * - C5
     - The layout and its abstract have no supply pins, so a top cannot connect or check the block.
     - serious
     - ``VDD`` and ``VSS`` pins on the M9 straps, ``VDDPLL`` and ``VSSPLL`` on the PLL's straps, in the DEF, GDS,
       abstract and netlist with supplies (specification 11).
     - Sign-off's ``lvs`` and ``grid``; the abstract's own pin check in ``flow/views.tcl``.

5 Review of the input limit at a frame change
=============================================

The sustained runs at magnification 0.70 and rotation +2 and -2 degrees dropped ``s_axis_tready`` at every frame
change, by 30 to 125 core cycles with an ideal AXI slave. At a frame's end every open band completes, so 15 to 18 tile
columns hold two done slots, and the next frame's pass of row -1 finds them short. The drain frees one slot a tile, at
16 fabric cycles (31.8 core cycles) a tile, and row 1 waited for the whole pass. The proposed fix admits row 1 beat by
beat once the pass has settled every tile column that the beat can reach. Before its RTL was written the proposal was
reviewed by a reader who had no part in it and got only the requirements, the specification and the proposal. The
findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A frame cut in row 0 after its settings switch, with a negative offset C, leaves the receiver's bound and the
       settled prefix of the cut frame in place, so the next frame's row 1 enters before its own settings switch and
       writes into the cut frame's slots.
     - serious
     - The bound is loaded only at the frame's own settings switch and cleared at every frame start; the settled
       prefix is cleared at reset, at every frame start and at the switch (specification 3.8).
     - The ``settings`` run and ``make bench-cut`` (verification document, section 3.3), both seen to fail on an RTL
       whose bound is not cleared at a frame start. The clears at reset and at an abandoned frame, and the pass
       flag's own clear, have no aimed run.
   * - F2
     - A bound compared one beat late admits one beat too many: a beat moves u by 4A (2.8 pixels at 0.70), against
       at most 1.81 pixels of slack in the margin.
     - serious
     - The bound carries 5A of lead, so the beat that the ready flop admits, at most two beats past the last one
       counted, stays inside it (specification 3.8).
     - ``make bench-sustained`` with the checks that no lane write misses a slot and no row-1 beat precedes its
       tile column, both seen to fail with the compare off by one column.
   * - F3
     - The lead before row 1 is ``IN_W``/4 cycles, not 512, and a column can lack two slots, so narrow rows can still
       stall by about 13 cycles.
     - minor
     - None in this change. The runs found larger stalls than the review: rows of 1,856 pixels and narrower stall,
       by up to 161 core cycles in rows of 512 pixels, and the interface document gives the figures.
     - The narrow-row runs of ``make bench-sustained``, which fail and stand as a listed miss.
   * - F4
     - The margin counted the window's second column twice.
     - minor
     - The bound's constant of 0.25 pixel holds B, the guard, the drift and the base rounding (0.2125 pixel), and
       the derivation no longer counts the second column.
     - The specification's derivation (section 3.8).
   * - F5
     - The proposal's reason why the settled prefix only grows was wrong, since slots are freed during the pass.
     - minor
     - The reason is that a slot of the new frame can become done or be freed only in a pass of row 0 or later.
     - The specification's text (section 3.8).

6 Review of store columns and the row 2 rule
============================================

With an ideal AXI slave, frames of rows narrower than 1,888 pixels still stalled the input at every frame change at
magnification 0.70 and +-2 degrees, by up to 161 core cycles (finding F3 above). A trace of hand-offs, drain jobs,
short columns and ``s_axis_tready`` showed the drain busy without a gap from a frame's end until each stall ended.
The next frame's first bands needed the two slots of each tile column that the ending frame's last bands still held,
and a narrow row gives the drain fewer cycles before rows 1 and 2 reach them. Above about 20 tile columns every stall
was in row 2, which waited for the whole pass of row 0. The proposal moved a frame of odd tag to store columns
t + 40 - ``OUT_TCOLS``, so that consecutive frames share fewer slots, and admitted row 2 beat by beat behind the pass
of row 0, which became a second ascending search. Two other layouts of the store columns were tried on scratch copies
of the RTL and dropped: 2t + tag for frames of at most 20 tile columns, which helped no frame above 20, and 39 - t for
frames of odd tag, which reversed the hand-off order of the ending frame's done slots and stalled a 512-pixel frame
within the frame. The proposal was reviewed by a reader who had no part in it and got only the requirements, the
specification, the interface document, section 5 above and the proposal. No finding could corrupt data. The findings
and what was done with them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - After a frame of even tag, the done slots of store columns that the next frame of odd tag does not use are
       handed over first, lowest store column first, ahead of the shared columns that its row 1 reaches first
       (1,024-pixel rows: about 7 tiles, 220 core cycles, before store column 17).
     - minor
     - Runs then found stalls with an ideal slave at 960 and 1,152 pixels in frames of odd tag. The store columns
       were changed to start where the previous frame's ended (amendment below), so that the shared columns hold
       the new frame's highest tile columns.
     - ``make bench-sustained`` (verification document, section 3.2).
   * - G2
     - The pass of row 1 now sweeps downwards, so every later pass runs in the opposite direction to before,
       including the last pass of a frame, whose order is that in which single done slots are handed over.
     - minor
     - None in the RTL. The frame-change, within-frame and fabric-limit runs were made again with the change.
     - ``make bench-sustained`` and the interface document, section 3.
   * - G3
     - The proposal did not say when the row 2 bound is loaded, stepped and cleared, nor which rule sets ready for
       the first two beats of row 2. If the row 1 rule set it, two beats reaching 7A + 2B + C + 0.19 pixel would
       enter unchecked and could miss a slot.
     - minor
     - The bound is loaded at the switch, steps on decoded beats of row 2 only and is cleared at a frame start, and
       the rule of a row decides every beat of it from the first (specification, section 3.8).
     - The row 2 check of ``make bench-sustained``, seen to fail on a scratch copy whose row 2 compare is off by one
       tile column.
   * - G4
     - Clearing T when the pass of row 0 starts could hold back the rest of row 1 if the end of the pass of row -1
       were read from T, and could admit a row 2 beat if the flag were set a cycle before T is cleared.
     - minor
     - The end of each pass is held in the row limit, and T is cleared in the cycle in which the flag is set
       (specification, section 3.8).
     - The sustained runs with their row 1 and row 2 checks.
   * - G5
     - The shared store columns were given as 2N - 40, which holds only for equal widths, and their place was not
       stated.
     - minor
     - N1 + N2 - 40, the lowest tile columns of a frame of odd tag and the highest of one of even tag (specification,
       section 3.7).
     - The ``store_columns`` run (verification document, section 3.1).
   * - G6
     - "Loaded when the frame tag changes" could be read as a tag that changes at the accepted ``s_axis_tuser``
       beat, while up to 16 beats of the ending frame are still in the pipeline.
     - minor
     - The offset follows the tag that the frame's messages carry and is loaded only at the settings switch, which
       waits for the ending frame's last write (specification, section 3.7).
     - The ``store_columns`` run and the sustained runs.

The amendment placed each frame's store columns where the previous frame's ended, mod 40, and carried the offset in
the descriptor. It was reviewed in the same way by another reader, with the earlier proposal, this section and the
amendment. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - When the shared store columns pass from 39 to 0, the sender, which looked at store columns from 0 up, met
       the new frame's highest tile columns ahead of those that rows 1 and 2 reach first (1,536-pixel rows, offsets
       34 and 28: 22 columns ahead of tile column 6).
     - serious
     - Each round of the sender starts at the store column of the current frame's tile column 0 and wraps, so it
       meets the current frame's tile columns and then the previous frame's in ascending order (specification,
       section 3.8).
     - ``make bench-sustained``, and widths from 256 to 2,048 pixels in steps of 64 (run record
       ``28_store_columns``), where the stalls at 1,600 and 1,664 pixels went away.
   * - H2
     - The crossbar's add of the offset ahead of the slot lookup, with its wrap at 40, was estimated at five to six
       gate levels against about 170 ps of setup slack on that path.
     - serious
     - None in the RTL. The sum and the sum less 40 are formed in parallel, and the routed block met timing with
       them.
     - Sign-off's ``slack`` (run record ``28_store_columns``).
   * - H3
     - A frame of 40 tile columns after a narrower frame has an offset other than 0 and passes from store column 39
       to 0, so "frames of 40 tile columns are placed as before" was wrong.
     - minor
     - The claim was dropped. The sender's order of H1 makes the pass from 39 to 0 harmless for the order.
     - The ``rotated`` run's frames of changing width, and from release 1.2 the ``wide_after_narrow`` runs of ``make
       bench-sustained`` at 29 widths, which stall the input back to back, a listed miss, and keep spare cycles with
       each resized frame held until the frames before are done (interface document, section 3).
   * - H4
     - Two frames of at most 20 tile columns with a 2-row frame, or a frame cut after its switch, between them share
       store columns, as before the change.
     - minor
     - The specification says "consecutive frames" (section 3.7). The case is no worse than before the change.
     - From release 1.2 the ``short_between_narrow`` runs of ``make bench-sustained`` at 29 widths, which stall the
       input back to back around every 2-row frame, a listed miss, and keep spare cycles with each resized frame held
       until the frames before are done (interface document, section 3, and finding J1).


7 Review of the hand-off order at a frame change
================================================

Release 1.1 still stalled the input after a frame change at magnification 0.70 in six of 116 sustained runs over
widths from 256 to 2,048 pixels in steps of 64: with an ideal slave at 512 pixels and +2 degrees (5 core cycles), and
with a slave at response latency 24 and ready on 11 of 12 edges at 384 to 576 pixels and +2 degrees (up to 48 cycles)
and at 1,792 pixels and -2 degrees (21 cycles). Each case was traced with the hand-offs, releases, slot states,
short columns and ``s_axis_tready`` of the frame change.

- 384 to 576 pixels, +2 degrees. The two frames used separate store columns (512 pixels: 12 to 23, then 24 to 35).
  At +2 degrees S is negative, and the sender took the last done slot that a round met. A round starts at the new
  frame's tile column 0 and meets the previous frame's store columns last, so the ending frame's 24 done slots went
  first. At 512 pixels tile column 1's band 0 was done in the pass of row 1 and handed over 373 core cycles later,
  behind five tiles of the ending frame and five bands of the new one that no column needed yet. The column was short
  in the pass of row 4, and row 6 waited for the slot.
- 1,792 pixels, -2 degrees. Both frames had 40 tile columns, so every store column was shared. At the switch 49 of
  the 80 slots were done, and by the stall the new frame held 67 slots, so the drain had to write 36 of the ending
  frame's tiles in 1,251 ns. It wrote 37, at its full rate, but lowest store column first, while the new frame's
  columns needed their second slot in the order in which the image's top edge crosses their bands. Tile column 35
  was short in the pass of row 1, and row 3 waited for it while the done slots of 11 columns that were needed later
  were still held.

No stall held a band below the output grid, and no stall was behind a fill tile or a slot clear.

The proposal changes the order in which the tile controller hands over done slots, and nothing else: the slots, the
memory format, the tile size, the drain and the interface stay as they are.

1. Each pass marks a tile column as due when band r_t or r_t + 1 has no slot, its first row is at most y + 3 (one
   row beyond the rule of a slot), and the column has no free slot left for it. The mark is renewed at each visit of
   the column, like the short mark.
2. The sender ranks done slots in four classes: the slots of short columns and of columns with both slots done (as
   before), then those of due columns, then the other done slots in store columns of the open frame, then all the
   rest. The first two classes go lowest first in the sender's order, which starts at the current frame's tile
   column 0, and the last two in the order in which bands complete, by the sign of S.
3. Between a frame's end and the next switch no frame is open. The done slots of the frame before the ended one then
   take the third class, since the next switch waits for that frame's end-of-frame message.

Three other directions were weighed. A third slot for each tile column of a frame of at most 26 tile columns would
change the crossbar's slot lookup and the slot map on the bank write path, and the narrow stalls went away without
it. Not draining bands below the output grid would not have helped, since no stall held one. The drain's own order is
matched to the passes by the second and third classes. On scratch copies of the RTL, the third class alone removed
the five stalls at +2 degrees but left the 1,792-pixel one; due columns ranked with the short ones made 27 runs above
1,400 pixels stall, because rows 1 and 2 then waited behind them; and a look-ahead of two rows in place of one left
57 spare cycles at 1,792 pixels and -2 degrees against 149. With the proposal all 116 runs kept spare cycles, the
fewest being 14 at 256 pixels, where the row limit sets them as before.

The proposal was reviewed by a reader who had no part in it and got only the requirements, the specification, the
interface document and this record. No finding could corrupt data or deadlock the block. The reader found sound the
band order within a tile column, the frame-after-next tag rule of the drain, the previous frame's slots, which class 4
still drains within a frame of a dozen rows, and a frame of 40 tile columns after one of 12. The findings and what
was done with them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The end-of-frame message of a frame went only after every done slot of every frame, so the third rule had no
       effect: after frames of 80, 2 and 80 rows of 512 pixels the switch of the third frame waits for the first
       frame's end-of-frame message, which went behind the 2-row frame's 12 done slots as well (about 380 core
       cycles more of stall).
     - minor
     - An end-of-frame message goes as soon as its frame has no done slot left, ahead of the done slots of other
       frames (specification, section 3.9).
     - The ``short_between_narrow`` runs of ``make bench-sustained`` (verification document, section 3.2). They still
       stall behind the 2-row frame, with an ideal slave for 207 to 2,363 core cycles in all, against 516 to 3,068
       with the order of release 1.1 (a listed miss).
   * - J2
     - The due mark was set by the frame's last passes for bands below the image and was never cleared, so after a
       change of width a stale mark could put the ending frame's done slots into class 2.
     - minor
     - Due marks are cleared at a frame's end and at the settings switch, so they name only columns of the open
       frame (specification, section 3.8).
     - The sustained runs of changing width (verification document, section 3.2).
   * - J3
     - The specification gave the switch's wait as the previous frame's last write and final pass only, while the
       switch also waits for the end-of-frame message of the frame before, so a frame cut after a frame of few rows
       can be dropped later than the interface document said.
     - minor
     - The three conditions of the switch are listed in the specification, section 6.1, and the interface document,
       section 2, says that such a cut can come later than 16 beats.
     - Not run as a timed case; the frame-cut bench covers the cut right behind a frame of 80 rows.
   * - J4
     - The fewest spare cycles of the proposal (14 at 256 pixels) differ from the interface document's 11 for
       256 pixels at +2 degrees with the loaded set.
     - minor
     - Both were right for their runs: 11 was the +2 degree run of release 1.1, which now has 18, and 14 is the -2
       degree run, unchanged. The interface document's figures were measured again on the RTL of release 1.2.
     - ``make bench-sustained`` and the interface document, section 3.

8 Review of release 1.2 and ECO 1
=================================

Release 1.2 was read against the requirements and its release run was repeated on a clean checkout. The findings,
and the fixes of release 1.3 and ECO 1, are listed below. The change of the event crossing in ECO 1 is an architecture
change, so its failing cases were worked through before the patch was written: a core reset while a toggle is high,
a fabric reset alone, and an event on a frame's ``s_axis_tuser`` beat behind a frame that raised the same event.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Frames of changing size sent back to back stall the input, in 283 of 348 runs and by up to 18,753 core cycles
       around a 2-row frame, after three reviewed attempts.
     - serious
     - None in release 1.3. The item stays a listed miss, with the hold that the interface document asks of the
       source.
     - ``make bench-sustained`` (a listed miss in ``signoff/pending``).
   * - K2
     - The layout has no spare cells, so a one-gate fix after the masks are made needs new base layers.
     - serious
     - Spare groups in the base layers, placed by query after global placement, with a count derived from the
       distance an ECO net may run (specification, section 8.4).
     - The floorplan check of CI, and ECO 1, which passes the ``[frozen]`` base layers on them.
   * - K3
     - Two frames in turn whose ``s_axis_tuser`` beats each raise ``STREAM_ERROR``, with ``EVENT`` cleared between
       them, report one error, since the core's level stays high across the second frame start.
     - serious
     - ECO 1: each kind is sent as a toggle that flips at its first event in a frame, and the fabric side sets
       ``EVENT`` on each change. ``ID`` moves to version 2 (specification, section 12).
     - The event runs of the patch, six of which fail on the frozen RTL (verification document, section 7).
   * - K4
     - A toggle falls to zero when a reset clears the core, and a fabric side that counted every change would report
       an event for the reset.
     - serious
     - A fall counts only while the fabric's link is up. The link reset asserts with either reset, before the
       fall reaches the synchronizer's output, and releases two fabric cycles after the reset ends.
     - The ``core_reset`` and ``fabric_reset`` event runs, each with a reset alone in mid-traffic and an access in
       the first cycle after it.
   * - K5
     - The event runs reach ``SLOT_MISS`` with a set that the commit checks accept (magnification 0.13 at 10 degrees)
       and ``BANK_CONFLICT`` with an inverse that does not match the forward map, against the verification document,
       which said that neither could be reached.
     - minor
     - None to the design: both events are reported as the interface document states. The verification document
       and the README list the commit checks' envelope as weaker than the transform range they were derived from.
     - The ``slot_miss`` and ``bank_conflict`` event runs.
   * - K6
     - Hold buffers rose from 792 to 938 and the SLVT share from 4.0% to 7.3% between releases 1.1 and 1.2, untraced.
     - minor
     - Traced to the layout of the new netlist: new skew between clock branches on global routes, and a sizing pass
       of the global-route setup repair that release 1.1's run had rejected.
     - Run record ``35_spare_cells``.

9 Review of release 1.3
=======================

Release 1.3 was read against the requirements and its release run was repeated on a clean checkout, which gave
SIGNOFF PASS at both levels and the figures of the README. The findings, and their fixes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The integration notes give the figures of release 1.2: a ``VDD`` drop of 1.67% with 0.83% left to the top,
       and 43.2 ps of ``clk_core`` skew, where release 1.3 has 1.44% and 39.8 ps.
     - serious
     - The integration notes take every figure from the release run of the revision and grade that they hand off,
       and name that run.
     - The release run's record, against which the notes are written.
   * - L2
     - ECO 1's three event toggles sit on spare flip-flops that are on no chain, so the version 2 event logic has
       no scan test, and no document says so.
     - serious
     - The specification (section 12.3) and the integration notes list the three flip-flops and the logic behind
       them. The 1.2 GHz grade synthesizes that logic onto the chains.
     - The scan shift check of the grade, whose chains hold the toggles.
   * - L3
     - ``make bench-sustained`` was never run on the version 2 copy. That ECO 1 leaves the slot and drain logic
       alone was reasoning, not a run.
     - minor
     - ``make eco-bench-sustained`` runs the set on ECO 1's copy.
     - Run record ``39_sustained_eco1``: every log equals the frozen RTL's.
   * - L4
     - The worst control-unit register lies 20.66 um from a spare group on the routed layout of release 1.3,
       against the 20 um of the plan, which was checked only at the spares stage.
     - minor
     - None in release 1.3, whose base layers are released. The floorplan check now also runs on a final database
       (``make check-floorplan-final``), where it fails on release 1.3 at five ``tile_ctrl`` registers, and the
       grade's spares meet both distances there.
     - ``check-floorplan-final`` on the grade's final database.
   * - L5
     - The layout picture draws the spares with the other cells.
     - minor
     - The spares are a class of their own in every picture, and a revision's rewired spares another.
     - The pictures in ``runs/``.

10 Review of the plan of the 1.2 GHz grade
==========================================

The plan of the grade (specification, section 13) was read against the requirements, both limits files and the
sources of release 1.3, for faults in operation, at limits and mode changes, and against the budgets. The plan was
changed for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The frozen bench fails any workload figure other than 4,240, so at 60/5 the run prints 4,800 and fails, and
       the grade's throughput goal would rest on a failing run.
     - serious
     - The grade's patch makes the bench's expected figure follow the PLL setting (4 lanes x 100 MHz x 60 / 5).
     - The grade's bench check and its throughput goal.
   * - G2
     - ``pll_ctrl`` keeps its own reset setting of 53/5, so with ``rst_n`` held past the lock time the core is
       released at 1.06 GHz and the PLL relocks at 60/5 with the core running, against the rule that it relocks only
       between frames.
     - serious
     - The patch sets both reset values, ``PLL_CFG`` and the pin registers, to 60/5.
     - The ``pll_reset_tb`` run, which passes on the grade and fails on ECO 1's copy and on a copy with one of the
       two values changed.
   * - G3
     - The supply pins are the M8 and M9 straps that the top lands its bumps on, and the plan let the grid above M7
       change.
     - serious
     - M8, M9 and V8 are held by the grade's ``[frozen]`` table against release 1.3, with the PLL and its straps in
       place.
     - Sign-off's ``frozen`` check of the grade.
   * - G4
     - 5% of 833 ps is 41.7 ps against 39.8 ps in release 1.3 and 43.2 ps in release 1.2, and useful skew adds to the
       measured spread.
     - serious
     - No useful skew. The tree builder gets a skew target of 36 ps at SS.
     - The clock check on the grade's final layout.
   * - G5
     - At the grade's current the top's own drop rises too, so a block inside 2.5% can leave the chip outside it.
     - serious
     - The integration notes give the grade's block drop and what is left to the top, and state that the top's drop
       must be checked again at the grade's current. The block's limit is unchanged.
     - Sign-off's ``ir`` check at 1.70 mW a macro, and the integration notes.
   * - G6
     - The crossing constraints write one core period as fixed figures (943, 1,323 and 1,943 ps), and the spare
       distance rule rests on a tenth of the 943 ps cycle.
     - minor
     - The grade's constraints derive the bounds from 833 ps (833, 1,213 and 1,833 ps). The distance rule is derived
       again for 833 ps, and the grade's groups hold x2 gates and scan flops.
     - Sign-off's ``exceptions`` and ``slack`` checks of the grade, and ``check-floorplan-final``.

11 Review of the plan of the compact derivative
===============================================

The plan of the derivative (specification, section 14) was read against the requirements, its limits file and the
sources of release 1.4, for faults in operation, at limits and mode changes, and against the budgets. The plan was
changed for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Taking the 13% from the lanes alone leaves them about 61.9 x 151.7 um for about 8,600 um2 of cells after the
       scan swap, 66% at the floorplan and about 73% routed, over the 65% of the block's specification, with only
       +48 ps of setup to lose in legalization.
     - serious
     - An area budget for each region from release 1.3's cell area by region (``make region-cells``), area taken from
       every region (east fence at 70%, channels at 70%), and a first trial through global routing before the
       settings were fixed.
     - The trial's run record ``45_compact_trial`` and the floorplan check's region densities.
   * - C2
     - Release 1.3 and the grade routed clean with gcell edges over capacity left at global route, so a rule of no
       overflow fails the denser derivative and would push its die out of the slot.
     - serious
     - The target is no router violation and sign-off's routing and deck checks. Overflow is recorded against
       release 1.3's, and the die never grows past the slot.
     - Sign-off's ``routing`` and ``drc`` checks of the derivative.
   * - C3
     - The I/O placer orders pins by placement, and copying release 1.3's DEF puts the east pins about 15 um outside
       the new die.
     - serious
     - A pin step (``flow/pins_in_order.tcl``) reads the order along each edge from release 1.3's final DEF and
       places the pins in that order on the new edges.
     - Sign-off's ``frozen`` check (ports, pin order).
   * - C4
     - Release 1.3 planned 1.5 um inside the 20 um control-unit distance and ended at 20.66 um routed, and denser
       rows move cells further.
     - serious
     - Margins derived from the movement measured at the derivative's density (5.0 um and 3.5 um), groups for
       control-unit registers still out of reach, and both distances held on the final database.
     - ``make check-floorplan-final`` on the derivative, which fails on release 1.3's final database.
   * - C5
     - In this project 1.3:1 is the core's ratio, so a 1.3:1 core of 31,500 um2 of die is 156.2 um tall against a
       1.3:1 slot's 155.7 um, while the area goal still passes.
     - serious
     - The slot is given as the die, at most 202.4 x 155.7 um and 31,500 um2, and the core follows from the die.
     - The floorplan check, which holds the die's width and height to the slot and fails on release 1.3's outline
       (``make check-floorplan-slot``).
   * - C6
     - The limits file called the slot a 1.3:1 die while holding only its area.
     - minor
     - Its comment gives the width and height, which the project's floorplan check holds, since sign-off's goals have
       no figure of width or height.
     - The floorplan check.

12 Review of release 1.4
========================

Release 1.4 (commit 0e3ed3b) was read against the requirements, and ``make signoff SIGNOFF_FLAGS=--release`` was run
once more on a clean checkout of it. Every figure equalled the README's at all three levels, and each level passed
every check but ``lock``, which failed only on the derivative's limits file, added to the lock after the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The fabric conditions of the interface document (section 3) come from runs of three frames, or five of 2,048
       pixels. Twelve back-to-back 80-row frames of 2,048 pixels at +-2 degrees need ``m_axi_wready`` on 84% of
       edges at 1.06 GHz and stall from the seventh frame at the table's 5 of 6, and at 1.2 GHz they held only with an
       ideal slave.
     - serious
     - The long-run share of the data channel as a formula of the output tiles against the input time, for each
       grade, a fabric set measured on twelve-frame runs, and plain statements where the table holds only for short
       runs (interface document, section 3).
     - The twelve-frame runs of ``make bench-sustained`` and ``make grade-bench-sustained`` (run record
       ``44_long_runs``).
   * - R2
     - Run record ``41_grade_closure`` named a record that does not exist.
     - minor
     - The reference names ``42_signoff_b44f909``.
     - Reading of every run record reference.

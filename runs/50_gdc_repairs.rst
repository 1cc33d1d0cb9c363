New base layers of gdc with the repairs, and ECO 1 on them
==========================================================

1. Change
---------

The repairs of ``eco/repair.patch`` (specification, section 15) were carried by the grade and the derivative only,
while ``gdc`` and ``gdc_eco1`` kept the three faults on the released base layers of release 1.3. The patch changes
``settings_rx``, ``tile_ctrl`` and ``tile_drain``, none of which ECO 1's patch touches, so it applies to the frozen
RTL directly. On the frozen RTL with the repairs the three repair tests pass, and on the frozen RTL they fail::

    busy_status_tb on the repaired copy: pass, expected pass
    busy_status_tb without the repairs: fail, expected fail
    ERROR 1153.857 ns: frame above the grid: STATUS.BUSY reads 0 at 1152.919 ns while FRAME_COUNT holds 0 in the same cycle
    cut_at_switch_tb on the repaired copy: pass, expected pass
    cut_at_switch_tb without the repairs: fail, expected fail
    ERROR 47959.119 ns: offset 17, frame G after F as fill: tile (0,0) row 2 differs from the model (pixels 0 to 3 written 0fff0fff0fff0fff, expected 0b480fff0fff0fff)
    reset_capture_tb on the repaired copy: pass, expected pass
    reset_capture_tb without the repairs: fail, expected fail
    ERROR 8745.091 ns: axi: awvalid fell or awaddr changed before awready (address 20040800 offered)

A metal change of the repairs on the spares of release 1.3 would have needed three flip-flops and about a dozen
gates, with the link reset's select traced into the multiplexers of the drain's queue pointers, twice (once with ECO
1's spares in use). ``gdc`` was laid out again from synthesis instead, and ECO 1's script was run on the new
database. ``gdc`` is now the frozen RTL with the repairs in a copy (``build/gdc/src``), laid out with the block's flow,
the settings file ``flow/settings_gdc.tcl`` and the signal pins of release 1.3's final DEF. Release 1.3's database is
still built by make from the frozen RTL and scripts, in ``build/release_1_3``, as the source of those pins and the
start of the grade's and the derivative's frozen tables. ``gdc_eco1`` is ECO 1 on the new ``gdc`` database, from a
copy with ECO 1's patch and then the repairs, equal to the derivative's copy file for file.

The settings file plans the control-unit spare groups 5 um inside the 20 um distance. Release 1.3 planned them at
the distance and ended 0.66 um beyond it, since a control-unit register moved by up to 3.2 um from the spares stage
to the routed block.

2. Layout
---------

The figures of the new ``gdc`` layout by stage are listed below, from the flow's own timer but the last row.

=====================  ============  ============  ======================================================
Stage                  Setup, SS     Hold, FF      Other
=====================  ============  ============  ======================================================
Synthesis              -73.8 ps      n/a           75,386 cells, 17,798 registers
Spares                 n/a           n/a           126 groups (1,890 cells), 28.46 um, control units 14.96 um
Placement              +26.0 ps      n/a
Clock tree             +16.9 ps      +9.7 ps
Global route           +39.4 ps      +9.1 ps       8 gcell edges over capacity
Detailed route         n/a           n/a           0 markers
Final                  +45.2 ps      +8.0 ps       84,710 cells
Sign-off               +50.6 ps      +6.8 ps       see section 4
=====================  ============  ============  ======================================================

The signal and supply pins of the final DEF equal release 1.3's, all 380 of them, shape for shape.

3. Failures on the way
----------------------

ECO 1's script stopped twice on the new database, at the search for the pin of the core status synchronizer's cone
that reads each event register::

    eco1: 0 pins read _016687_ in the cone of u_ahb_regs.u_core_status_sync.stage1_q\[0\]$_SDFF_PP0_
    eco1: _090414_ also serves other logic

On release 1.3 that pin was one inverter from the synchronizer's AND gate. On the new netlist the cone runs through
an inverter and a buffer of the layout's repair, an OR gate and a second repair inverter, and the inverter that reads
the event register's QN also feeds the event register's own logic. The search now takes a pin that reads the net or
a copy of it of the same polarity behind buffers or pairs of inverters, up to six gates deep, and still requires that
every gate from the pin to the synchronizer serves it alone. It takes the OR gate's input, which reads the repair
inverter's output, and leaves that inverter without a load. ECO 1 then used 20 spares and routed 61 nets again (20
spare outputs, 10 tie nets and 31 nets that it reads or rewires, against 26 on release 1.3), with 0 router markers
left. Its goal of routed nets went from 56 to 61.

The first make of the views rebuilt release 1.3 with the grade's constraints. Its make is called from each level's
make, and the variables that the grade's make was given reached it through the environment, so its synthesis ran at
833 ps and the grade copied its pins from that layout. The make of release 1.3 now starts without the caller's
command-line variables. After the fix the final DEFs of release 1.3, the grade and the derivative rebuilt equal to
those of release 1.5 (sha256 9361be5c..., ddea72fb... and 15577623...).

``make hold-buffers`` stopped on the new ``gdc`` layout::

    hold_buffers: 3 hold buffers could not be taken out

The layout tool's buffer remover refused the three, which sit on the scan enable tree, whose nets the case analysis
of ``scan_en`` holds constant. The report now takes such buffers out by hand in its unsaved copy of the database. It
counted 768 hold buffers, none at an SRAM pin.

4. Sign-off
-----------

``signoff run signoff/gdc.toml --record`` on the new layout::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make eco-signoff SIGNOFF_FLAGS=--record`` on ECO 1 over it::

    SIGNOFF PASS gdc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed      (0 changes)
    PASS  goals        8 of 8 items passed      (cells added, removed, moved, resized 0; nets routed again 61 of 61)

The figures are listed below against release 1.3's layout and ECO 1 on it (run record ``49_release_fe57d40``).

=========================================  ============  ============  ============  ============
Figure                                     Release 1.3   ``gdc``       ECO 1 before  ``gdc_eco1``
=========================================  ============  ============  ============  ============
Setup at SS, ``func``                      +48.0 ps      +50.6 ps      +48.0 ps      +50.6 ps
Hold at FF                                 +2.4 ps       +6.8 ps       +2.2 ps       +6.8 ps
Scan shift, setup at SS                    +192.6 ps     +158.5 ps     +192.6 ps     +153.0 ps
Static drop, VDD and VSS                   1.44%, 1.23%  1.41%, 1.14%  1.44%, 1.23%  1.41%, 1.14%
Power, workload run                        87.4 mW       87.7 mW       87.4 mW       87.7 mW
Cells after synthesis                      75,068        75,361        75,129        75,251
Placed cells                               83,934        84,685        83,934        84,685
``clk_core`` skew at SS                    39.8 ps       39.3 ps       39.8 ps       39.3 ps
Idle standard-cell power                   3.1%          3.6%          3.1%          3.6%
SLVT share                                 6.3%          7.7%          6.3%          7.7%
Spare distances, final layout              29.16, 20.66  29.62, 18.33  20 used       61 nets
Hold buffers                               782           768           782           768
Mutants caught, all and control            86.7%, 95%    86.7%, 90%    86.7%, 95%    86.7%, 90%
=========================================  ============  ============  ============  ============

Every project check passed on ``gdc``: latency 16 cycles, 0 unknown control outputs after reset, 16 of 16 chains
shifting, PLL pair drop 0.334%, ``make check-floorplan-final`` with both spare distances met, and the repair tests
as above. On ECO 1 the event runs passed 8 of 8 on the revision and failed 6 of 8 on the frozen RTL as
planned, the repair tests passed on its copy and failed on version 2 without the repairs, and latency, reset, scan,
clock, power and PLL pair drop checks passed with the figures above. The mutant figures are those of the design's
bench alone, which binds at a release; with the extra benches both levels catch 90% and 95%. Record 49 and the README
gave 95% for the control mutants of the bench alone at every level. The reports of the grade's and the derivative's
record runs (record 47), which are kept, give 90% for the bench alone and 95% with the extra benches, as do the new
runs here, so the README now gives 90%. Release 1.3's report was not kept.

``make bench-sustained`` on ``gdc``'s copy gave the same verdict and figures as the derivative's copy in each of its
1,082 runs: 283 of them stall, all of them frames of changing size sent back to back, as listed in
``signoff/pending``.

Not run: a timing-annotated simulation of either netlist, and the sustained runs on ECO 1's copy, which equals the
derivative's.

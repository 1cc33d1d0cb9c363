Power grid above M6
===================

1. Cause
--------

The first grid had M5 and M6 straps under M8 and M9 straps and joined M6 to
M8 directly. M6 and M8 both run horizontally, so they cross nowhere, and
every via array that the grid generator tried between them needed bar cuts
on V6 of 0.322 um, wider than the cut pitch. On the floorplan of the full
design the whole core grid below M8 (6,607 cells and all 24 SRAMs on VDD)
was cut off from the top straps, and the grid stage stopped.

2. Fix
------

Narrow M7 straps (0.544 um, a width of the layer's width table) now lie
under the M9 straps at the same pitch, and each pair of layers is joined in
turn with the cut pitches that keep the via arrays above M6 inside the
deck's spacing (0.078 um for V6, 0.114 um for V7 and V8). The M7 straps take
about 7 % of the M7 tracks. The grid then builds without a cut-off part and
the flow's supply checks pass on every net.

The table compares the two grids on the same floorplan.

===========================  ===================  =======================
Figure                       M6 to M8             M6, M7, M8
===========================  ===================  =======================
Grid built                   no                   yes
Parts cut off VDD            1 (the whole core)   0
M7 straps                    none                 0.544 um, 16 um pitch
===========================  ===================  =======================

3. Drop estimate
----------------

The placed design was analysed once by the layout tool on VDD, fed at the
96 points that the power-grid stage writes under the VDD bump pads, with
M8 and M9 at 8.4 and 8.9 mohm/um, 1.5 mW for each SRAM, and a default
activity of 0.1 at the slow corner. It is an estimate: clocks are ideal and
no tree is built, and the SRAM figures rest on a typical-only view.

=========================  ===========
Share of the cell pins     Drop at most
=========================  ===========
50 %                       1.20 %
95 %                       2.08 %
99 %                       2.40 %
99.9 %                     4.48 %
worst pin                  12.75 %
=========================  ===========

The worst pins are those of the root clock gates of the lanes and the bank
write side, each of which drives its whole branch unbuffered before the tree
is built. The figure is to be taken again after clock tree synthesis, and by
sign-off at its own corner and activity.

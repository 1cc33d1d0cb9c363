Detailed routing: pin access of the macros
==========================================

1. Failures
-----------

The first detailed route stopped before routing: the router found no
access point for 3,345 macro pins, every one of them on no track of its
layer.

Every SRAM and PLL signal pin on M4 was off the track grid. The SRAM pins
are 24 nm squares at the M4 pitch (48 nm) from the macro's own origin, and
the floorplan set each macro on the row grid (270 nm), which leaves the pins
half a pitch or a quarter pitch away from the tracks.

The floorplan now places the macros with place_macro, which moves each
outline onto the tracks of its pin layer (by 12 to 30 nm). The second route
then stopped on one pin, ``u_pll/ref_clk``, which lies on M5 on the PLL's
south edge and was 12 nm beside its track. The floorplan also moves the PLL
east until that pin is centred on an M5 track (36 nm); the keep-out and the
openings for the pins follow the PLL.

2. Spacing at the bank columns
------------------------------

With every pin reachable, the router ended after six rounds with 1,731
violations, nearly all on M4 and V4 at the pin edges of bank columns 0 and
3, between the wires into the pins and the macros' own M4 supply stripes.
It named the pins there as hemmed in by obstructions or supply wires.

A core M5 strap stood 0.27 um east of the pin edge of column 0, so the first
trial moved the M5 straps by their offset. That left 1,715 violations at the
same places, so the straps were not the cause, and the power grid went back
to its first offset.

The SRAM's pins are 24 nm wide at its edge, and its M4 supply stripes end
24 nm inside them. The clean columns had their nearest M5 track 2 to 10 nm
outside the pin edge (the line buffer 10 nm, column 1 8 nm, column 4 2 nm),
or, at column 2, 24 nm outside with the next track on the pin's inner edge.
At columns 0 and 3 an M5 track fell inside the pins, 2 and 18 nm from the
edge, and the router put the pin's via there, where its M4 enclosure came
within the spacing of the supply stripe. The floorplan now moves each SRAM
east by a fraction of a micron, so that the nearest M5 track lies 2 to
12 nm outside its pin edge.

Moving the columns one by one opened gaps of 4 to 8 nm between the
back-to-back columns 1 and 2, which broke the M1 to M3 spacing of their
obstructions (24 violations). Moving each back-to-back pair as one put
column 4 16 nm from its track, which left 305 violations there. The
floorplan now keeps a pair abutted where one shift serves both and
otherwise opens a gap of one M5 pitch (66 nm here); every SRAM then has its
track 7 nm outside its pin edge.

3. Results
----------

The table gives the routes in order.

=====================================  ==========  ==================================
Route                                  Violations  Cause
=====================================  ==========  ==================================
Macros on the row grid                 not routed  3,345 pins off track
Macros on M4 tracks                    not routed  u_pll/ref_clk off its M5 track
PLL on its M5 track                    1,731       M5 tracks inside the pins of 2 columns
M5 straps moved                        1,715       as before
SRAMs moved one by one                 24          gaps of 4 to 8 nm between macros
Back-to-back pairs moved as one        305         column 4 16 nm from its track
Pairs abutted or 66 nm apart           0           none left
=====================================  ==========  ==================================

The last route took under 3 minutes on 8 threads and ended clean. The macros
moved by at most 0.11 um from the plan, which leaves the channel widths of
the floorplan record as they were to within that.

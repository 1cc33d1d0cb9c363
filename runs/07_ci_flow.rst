CI flow on a clean build
========================

1. Run
------

``make ci-flow`` ran from an empty build folder on one copy of the RTL
(71,833 cells after synthesis), at 8 threads, with the sign-off configuration
that adds the mode and port entries described in ``04_early_signoff``. It
passed every step.

The table gives the steps in order with their wall time.

============================================  ===========  ==========================
Step                                          Wall time    Result
============================================  ===========  ==========================
Synthesis                                     21 s         71,833 cells
Floorplan, grid, swap, placement, stitching   53 s         WNS +15 ps, overflow 0.10
Checks, functional and shift modes            4 s          passed
Equivalence with the RTL                      32 s         equivalent (exit 0)
Early sign-off                                8 min 12 s   PARTIAL, 5 of 5 passed
Floorplan and scan rules                      10 s         passed
Whole run                                     10 min 2 s
============================================  ===========  ==========================

2. Figures of the floorplan
---------------------------

The floorplan stage derived the outline and the regions below from the
netlist.

===============================  ===========================
Figure                           Value
===============================  ===========================
Standard cells, synthesized      10,668 um2
Macros                           7,225 um2
Core                             211.68 x 162.81 um, 51.9 %
Channel of columns 0 and 1       8.26 um, 519 um2 held
Channel of columns 2 and 3       8.26 um, 519 um2 held
Channel of column 4              6.53 um (the least width)
East strip                       23.22 um
Lanes and west strip, expected   46 % of their rows
===============================  ===========================

After the second global placement the lane region is 49 % full against its
limit of 65 %, the west and east strips 53 % against 70 %, and the channels
54 % to 56 % against 70 %. The 11 core chains hold 1,151 or 1,152 flops each,
the 4 fabric chains 1,184 and the reference chain 15; ``scan_en`` reaches
its pins through three levels of buffers.

3. Not run
----------

The placement stage is outside CI. Hold, clock tree and routing are not yet
part of the flow.

Runs
====

Each run below was made with the Makefile at the top of the repository, at
the slow corner (SS, 0.63 V, 100 C) with the derates and uncertainties of the
constraints. Slack before the clock tree is taken with ideal clocks. Area is
the cell area with the macros. A record of each run that decided something
lies beside this file; the first column names it.

============================  ================  ========  ======  ========  ========  ======  ==========
Record                        Stage reached     WNS       TNS     Hold      Overflow  DRC     Area
============================  ================  ========  ======  ========  ========  ======  ==========
01_synthesis_first            synthesis         -150 ps   n/a     n/a       n/a       n/a     17,159 um2
02_synthesis_reset_paths      synthesis         +2 ps     n/a     n/a       n/a       n/a     17,185 um2
03_power_grid                 power grid        n/a       n/a     n/a       n/a       n/a     n/a
04_early_signoff              global placement  n/a       n/a     n/a       0.10      n/a     n/a
05_placement                  placement         +44 ps    0       n/a       0.10      n/a     19,771 um2
06_equivalence                global placement  n/a       n/a     n/a       0.10      n/a     n/a
07_ci_flow                    global placement  +15 ps    0       n/a       0.10      n/a     19,691 um2
08_clock_tree                 clock tree        +16.3 ps  0       +9.2 ps   n/a       n/a     20,188 um2
09_global_route               global route      +15.0 ps  0       +9.9 ps   0         n/a     20,313 um2
10_pin_access                 detailed route    n/a       n/a     n/a       0         1,731   20,313 um2
11_detail_route               GDS               +21.3 ps  0       +9.9 ps   0         0       20,313 um2
12_baseline_2f2259a           GDS               +19.3 ps  0       +8.9 ps   0         0       20,244 um2
13_scan_enable_tree           GDS               +33.9 ps  0       +8.9 ps   2         0       20,354 um2
14_power_grid_drop            GDS               +28.1 ps  0       +8.3 ps   n/a       0       20,270 um2
15_signoff_first_whole        sign-off          +24.8 ps  0       +8.2 ps   n/a       0       20,122 um2
16_signoff_130f28b            sign-off          +39.8 ps  0       +8.6 ps   2         0       20,354 um2
17_eco_trial                  ECO               +0.6 ps   0       +12.5 ps  n/a       0       20,477 um2
18_signoff_88ff29c            sign-off          +39.8 ps  0       +8.6 ps   2         0       20,354 um2
19_hold_buffers               fill              +39.5 ps  0       +7.7 ps   n/a       0       20,090 um2
20_east_strip                 GDS               +30.7 ps  0       +8.3 ps   4         0       20,329 um2
21_clock_gating               GDS               +27.2 ps  0       +11.8 ps  n/a       0       n/a
22_reset_bypass               sign-off checks   n/a       n/a     n/a       n/a       n/a     n/a
23_frame_change               testbench         n/a       n/a     n/a       n/a       n/a     n/a
24_bench_gaps                 testbench         n/a       n/a     n/a       n/a       n/a     n/a
25_views_and_pictures         sign-off checks   +33.9 ps  0       n/a       n/a       0       20,354 um2
26_signoff_a212a9e            sign-off          +16.8 ps  0       +5.6 ps   5         0       20,141 um2
27_release_13fbd03            release           +16.8 ps  0       +5.6 ps   5         0       20,141 um2
28_store_columns              testbench         n/a       n/a     n/a       n/a       n/a     n/a
29_signoff_6871040            sign-off          +26.5 ps  0       +3.2 ps   11        0       20,226 um2
30_hand_off_order             testbench         n/a       n/a     n/a       n/a       n/a     n/a
31_signoff_3606846            sign-off          +34.5 ps  0       +5.8 ps   n/a       0       20,322 um2
32_release_598cede            release           +34.5 ps  0       +5.8 ps   18        0       20,322 um2
33_size_change                testbench         n/a       n/a     n/a       n/a       n/a     n/a
34_release_5a30005            release           +34.5 ps  0       +5.8 ps   18        0       20,322 um2
35_spare_cells                GDS               +41.3 ps  0       +6.7 ps   11        0       20,517 um2
36_eco1                       ECO 1             +41.3 ps  0       +6.6 ps   n/a       0       20,517 um2
37_signoff_ffd4aaf            sign-off          +48.0 ps  0       +2.4 ps   11        0       20,517 um2
38_release_a098557            release           +48.0 ps  0       +2.4 ps   11        0       20,517 um2
39_sustained_eco1             testbench         n/a       n/a     n/a       n/a       n/a     n/a
40_sustained_gdc_1200         testbench         n/a       n/a     n/a       n/a       n/a     n/a
41_grade_closure              sign-off slack    +23.7 ps  0       +7.0 ps   45        0       20,664 um2
42_signoff_b44f909            sign-off          +23.7 ps  0       +7.0 ps   45        0       20,664 um2
43_release_0e3ed3b            release           +23.7 ps  0       +7.0 ps   45        0       20,664 um2
44_long_runs                  testbench         n/a       n/a     n/a       n/a       n/a     n/a
45_compact_trial              global route      +19.3 ps  0       +9.9 ps   38        n/a     20,462 um2
46_compact_closure            sign-off          +53.1 ps  0       +8.0 ps   17        0       20,530 um2
47_repairs                    sign-off          +34.6 ps  0       +6.6 ps   7         0       20,762 um2
48_ready_phases               testbench         n/a       n/a     n/a       n/a       n/a     n/a
49_release_fe57d40            release           +34.6 ps  0       +6.6 ps   7         0       20,762 um2
50_gdc_repairs                sign-off          +50.6 ps  0       +6.8 ps   8         0       20,638 um2
51_corner_runs                testbench         n/a       n/a     n/a       n/a       n/a     n/a
52_release_578534b            release           +50.6 ps  0       +6.8 ps   8         0       20,638 um2
============================  ================  ========  ======  ========  ========  ======  ==========

Synthesis slacks are the synthesis tool's estimate of the layout. Up to
placement, overflow is the density overflow at the end of global placement;
from global routing on, it is the number of gcell edges over their raw
capacity. From the clock tree on, WNS is the setup slack at the slow corner
and hold the hold slack at the fast corner (FF, the fast Liberty of the kit),
with wires estimated from the placement or the global routes, and extracted
in the last rows. DRC is the router's own count of violations up to record
14 and in records 19 to 21, and sign-off's router check and the kit's deck in
records 15, 16, 18, 25 to 27, 29, 31, 32 and 34. The slacks of records 16, 18, 19, 26, 27,
29, 31, 32 and 34 are sign-off's (the flow's own timer read +33.9 ps for the layout of records 16
and 18, +32.3 ps for that of record 19 and +12.8 ps for that of record 26);
the others are the flow's. The slacks of records 42, 43, 46, 47, 49, 50 and 52 are sign-off's, and the overflow of records 46,
47, 50 and 52 is that of their global route. The rows of records 50 and 52 are ``gdc``'s new layout; ECO 1 on it has
the same slacks. Record 47's and 49's rows are the grade's final layout of the repaired sources; the
derivative's (+39.6 ps, +7.3 ps, 39 edges, 20,532 um2) is in the record. Records 22 to 24, 28, 30, 33, 39, 40, 44, 48 and 51 ran checks or
benches alone and have no layout figures of their own. Record 41 gives sign-off's
slacks of the grade's final layout from a run of the ``slack`` check alone, and the
router's own DRC count. Record 31 kept no global route
log, and records 32 and 34 rebuilt the same layout, whose global route left 18 gcell
edges over the capacity after the router's layer adjustments, all with free
tracks.

The pictures show the layout of ``gdc`` that the record runs of record 50
built. The layout picture (``layout_final.png``, and ``layout_final_small.png``
for the README) is drawn from its final DEF, with the spare cells in a class
of their own. ``layout_eco1.png`` is drawn from the DEF of ECO 1 built on it,
and marks the 20 spares that the revision rewired. ``layout_gdc_1200.png`` is
drawn from the grade's final DEF, which the record run of record 47 built
alike. ``layout_gdc_compact.png`` is drawn, by ``make compact-images``, from
the derivative's final DEF of record 47. The drop map (``ir_drop_final.png``)
comes from the voltage files of sign-off's ``ir`` check of ``gdc`` in record
50, and the congestion map after global routing
(``congestion_global_route.png``, red and magenta where the routes fill the
gcells) is the one that the global route stage of the same layout drew.
``make images`` draws the ``gdc`` pictures, ``make eco-images`` that of ECO 1
and ``make grade-images`` that of the grade with
``scripts/layout_image.py``, and ``make ir-map`` draws the drop map with
``scripts/ir_map.py``. Each of those PNGs names its generator in a text chunk;
the congestion map, which ``scripts/congestion_image.py`` draws in the global
route stage, has none.

``signoff.csv`` holds the main figures of the four levels: those of ``gdc``
and ``gdc_eco1`` from the recording runs of record 50, ``signoff run
signoff/gdc.toml --record`` and ``make eco-signoff SIGNOFF_FLAGS=--record``,
those of ``gdc_1200`` from the recording run of record 42, and those of
``gdc_compact`` from its own recording run, ``signoff run
signoff/gdc_compact.toml --record``, of record 46. Sign-off's ``record``
check compares every later run with it.

ECO 1 on the spares of release 1.3
==================================

1. Routing the touched nets alone
---------------------------------

The router moves the wires of neighbouring nets as well as those it is given, so a metal change that only
destroyed the touched nets' wires and routed again would have changed an unknown number of other nets. A trial on
the routed database of release 1.2, with 4 threads, moved the D pin of one ``EVENT`` register onto its neighbour's
D net, destroyed the wires of the two nets and held every other routed net (87,896) as a special net with its own
shapes as special wires, each net's wire detached and kept. Global and detailed routing of the two nets took 10 s
with no marker, and after the wires were given back the DEF differed from the start in those two nets alone. A
second trial kept the wire of the net that gained a pin: the router still routed that net again whole, and its M5
shapes went, so every net whose pins change is routed again and its old layers count among the revision's masks.

2. First pass
-------------

``flow/eco1.tcl`` then ran on the release 1.3 database (commit 095a5ed). It used 21 spares, routed 57 nets again
with no marker, and left every slack as it was within 0.1 ps. Sign-off's ``frozen`` check passed its 9 items, with
no cell added, removed, moved or resized. ``equiv`` and ``rtl`` failed on one output::

    FAIL  equiv        5 of 6 items passed, 302 s
            fail outputs: 1 of 230 outputs differ from the synthesised netlist: ahb_hrdata[8]

Bit 8 of the read data had been gated with the ID select's QN ahead of its port buffer. That is right while one
select is high, as the address decode gives, but the check compares outputs for every register state, and with
the ID select high beside another select that reads bit 8 high, the RTL gives 1 and the gate gave 0. The register
read is an OR of each select with its register's bit, so the ID term had to go from that OR alone.

3. Fix
------

In the netlist the ID select's QN enters bit 8 at one input of an AND5, whose inverted output is the port buffer's
input. The script now finds that pin by query in the cone of the port buffer, checks that every gate from it to the
buffer serves that bit alone, and ties it high from the nearest group's high tie, the value that QN has while ID is
not selected. That removes exactly the ID term and needs no spare. Bit 9 keeps its AND-OR of the select into the
port buffer's input, which adds exactly the ID term.

4. Result
---------

The second pass (commit 13c2aa0) used the 20 spares below, from 8 groups, each at most 14.7 um from the place it
serves.

==============  =====  ================================================
Kind            Used   Groups
==============  =====  ================================================
``SDFHx1``      3      g022, g027, g097
``OA21x2``      3      g022, g027, g053
``XOR2x1``      6      g022, g027, g053, g042, g036, g041
``NOR2x1``      4      g053 (two), g022 (two)
``NAND2x1``     3      g042 (two), g036
``AO21x1``      1      g044
==============  =====  ================================================

It routed 56 nets again, the 20 new ones, 10 tie nets and 26 existing nets, in 52 s with 8 threads and no router
marker. The changed shapes of the DEF against release 1.3 are counted below.

==========  ==============  ==========  ==============
Layer       Shapes changed  Via         Shapes changed
==========  ==============  ==========  ==============
M2          407             V1          232
M3          382             V2          356
M4          178             V3          194
M5          127             V4          105
M6          26              V5          43
M7          3               V6          6
==========  ==============  ==========  ==============

M1 changes with the V1 vias, whose bottom enclosure lies on it, so the revision's masks are M1 to M7 and V1 to V6.
M8, M9, V7 and V8 and every base layer are held by the configuration. The flow's timer gave the figures below on
the extracted wires of each database.

==========================  ==============  ==============
Figure                      Release 1.3     ECO 1
==========================  ==============  ==============
Setup, ``func``, SS         +41.3 ps        +41.3 ps
Hold, ``func``, FF          +6.7 ps         +6.6 ps
Setup, ``shift``, SS        +186.8 ps       +186.7 ps
Hold, ``shift``, FF         +8.8 ps         +8.8 ps
Slew and load misses        0               0
==========================  ==============  ==============

``signoff run signoff/gdc_eco1.toml --only frozen,structure,crossings,equiv,rtl`` then passed every check::

    PASS  structure    7 of 7 items passed, 39 s
    PASS  crossings    11 of 11 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  frozen       9 of 9 items passed, 182 s
    PASS  rtl          7 of 7 items passed, 511 s

``make eco-bench`` passed all eight event runs on the patched copy, and ``make eco-bench-frozen`` saw six of them
fail on the frozen RTL, as planned, with ``bank_conflict`` and ``slot_miss`` passing there. The whole sign-off run of
both levels is record ``37_signoff_ffd4aaf``.

Supply pins, abstract, timing views and the layout picture
==========================================================

1. Supply pins and views
------------------------

The layout had no supply pins of its own. The fill stage now gives ``VDD``
and ``VSS`` a pin on each of their M9 straps and ``VDDPLL`` and ``VSSPLL`` a
pin on each of the PLL's M9 straps, as special-net pins in the DEF and shapes
with labels in the GDS (90/251 and 90/2). The abstract blocks M1 to M7 over
the whole block, gives each supply pin its M8 and M9 straps, and leaves M8 and
M9 free between them. ``flow/views.tcl`` checks every pin of the abstract
against the layout and deletes an abstract that differs; it failed on an
abstract with one pin moved by 96 database units and on a database without
supply pins. The netlist with supplies has the four pins as ports, and the
handed-off constraints of each mode are the project's mode files with their
sourced files in line, comments kept, after the clock tree.

Sign-off's ``lvs``, ``grid`` and ``routing`` checks were run alone on the layout
of record 18 with the pins added, and passed (7 of 7, 11 of 11 and 6 of 6;
ports "0 of 380 lack their label"). ``drc`` and ``ir`` passed as well, and the
drop was unchanged, since the analysis feeds each net at the bumps' feed
points, not at its pins.

The timing models at SS, TT and FF carry arcs on 226 of the 376 signal ports.
The ISP stream has none, because ``clk_core`` starts inside the block, and is
handed over as the budgets of the functional constraints against
``isp_clk_o`` (specification, section 11.2, which also lists the other ports
without arcs and why).

2. Pictures
-----------

``runs/layout_final.png`` showed the power straps over the whole block. It is
now drawn by ``scripts/layout_image.py`` from the routed DEF: straps left out,
macros filled and labelled by group, cells coloured by unit and pins marked
by interface, with a legend, and a small copy for the README. Only the
registers carry a unit's name in the flat netlist, so other cells take the
unit of the nearest named register in the netlist. ``runs/ir_drop_final.png``
is drawn by ``scripts/ir_map.py`` from sign-off's voltage files, and fails
when the worst drop in a file differs from that in its log by over 1%, which
was seen on a voltage file with its worst rows removed.

The picture of the record 18 layout showed that placement did not follow the
specification's floorplan section: the AHB registers sat in the middle of
the core, part of the drain in the north-west corner, and about 20% of the
lane registers east of the bank array, in the strip sized for the fabric side.
Record ``20_east_strip`` gives the fence that mended it.

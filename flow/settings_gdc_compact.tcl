# ----------------------------------------------------------------------------
# settings_gdc_compact.tcl    Layout settings of the compact derivative
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Slot of the second SoC. The die fills it, and the core follows from the
# die by the 2.16 um edge.
set die_slot           {202.4 155.7}
set die_slot_area      31500.0

# East strip at 70%: its fence held 64% of its rows in release 1.3's routed
# block, against 50% in the lanes. The placer reads a region's limit as its
# capacity, so the limit stands above the planned density.
set east_density       0.70
set east_max_density   80

# Channels at 70%: their registers held 55% to 71% of the rows routed
set channel_density    0.70
set channel_max_density 75

# The west strip held 54% of its rows routed
set west_max_density   75

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.3's order along each edge, placed on the new edges
set pin_source_mode    order

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Margins inside both distances, from the movement measured on the first
# layout at this density: from the spares stage to global routing a
# register's distance to its nearest group grew by up to 4.9 um, and by up to
# 2.5 um for a register of a control unit (3.2 um in release 1.3's routed
# block, against the 1.5 um that it planned). Control-unit registers that
# the unit's grid leaves out of reach take groups of their own.
set spare_place_margin  5.0
set spare_unit_margin   3.5

# The channel of column 4 holds its launch and capture registers at 78% of
# its rows, and groups for registers out of reach took it to 90% at the
# spares stage, over its 75% limit and the placement overflow
set spare_free_channels all

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder estimated 24 ps of skew and warned that routing may add
# 26 ps; on the derivative's denser channels the routed tree read 67 ps
# against the 47.2 ps limit, so the tree is built to a tighter target
set clock_max_skew     30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps of slew at typical. The first routed
# layout had two leaf nets over it (63.0 ps), which the flow read at 66.8 and
# 72.9 ps at SS, against 51 ps for the next pin, so the routed repair splits
# any clock net with a pin over 55 ps at SS.
set clock_pin_slew_limit 55

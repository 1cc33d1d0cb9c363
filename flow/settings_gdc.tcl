# ----------------------------------------------------------------------------
# settings_gdc.tcl    Layout settings of the gdc level's base layers
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Control-unit registers out of reach of the grid's groups take groups of
# their own this far inside the 20 um distance. Release 1.3 planned them at
# the distance itself and ended 0.66 um beyond it, since a control-unit
# register moved by up to 3.2 um from the spares stage to the routed block.
set spare_unit_margin   5.0

# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

# Scan flops and scan enable buffers of the east units join the fence
east_strip_join

region_limits 0
global_placement -timing_driven -density $place_density

# Legal places, so that the checks and the early sign-off see real rows
region_limits 1
detailed_placement
check_placement
region_limits 0

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage

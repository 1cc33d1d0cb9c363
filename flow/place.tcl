# ----------------------------------------------------------------------------
# place.tcl    Repair at the slow corner and detailed placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every switching port, then slews, loads and fan-out, then setup
# against the derated slow corner. Setup repair here and in later stages
# removes no buffer, since it had taken the port buffers off three AHB
# inputs, which sign-off requires at every switching port.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Port and repair buffers of the east units join the fence
east_strip_join

region_limits 1
detailed_placement
improve_placement
check_placement
region_limits 0

# The scan enable is constant in both modes, so later repairs see no timing
# on it and may size its trunk buffers down for area, which left their input
# slews over the limit after global routing. The trunk keeps its size.
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]] && [[$inst getMaster] getName] eq $scan_enable_trunk_buffer} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Threshold flavours
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
  }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "place: %-2s %6d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $counted}]]
}
report_east_strip place

save_stage

# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing with antenna repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

read_tree_constraints

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drc_report $::env(FLOW_REPORTS)/detail_route_drc.rpt

proc drc_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -verbose 1

# Markers left at hemmed-in pins, such as the line buffer's, get one more
# pass. It keeps the routed wires and moves them aside where they block.
if {[drc_markers $drc_report] > 0} {
  puts "detail_route: [drc_markers $drc_report] markers after the first pass"
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1
}
puts "detail_route: [drc_markers $drc_report] markers left"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology file states no antenna rules, so the check is kept
# for the record and a repair runs only where it finds a net.
set antenna_nets [check_antennas -report_file $::env(FLOW_REPORTS)/antenna.rpt]
puts "detail_route: antenna violations $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1
  check_antennas -report_file $::env(FLOW_REPORTS)/antenna.rpt
}

report_flow_area detail_route

save_stage

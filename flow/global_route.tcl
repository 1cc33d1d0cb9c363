# ----------------------------------------------------------------------------
# global_route.tcl    Global routing on M2 to M7, repair at both corners
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

# Signals and clocks stay on M7 and below. M8 and M9 carry the top straps.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

read_tree_constraints

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
file delete $::env(FLOW_REPORTS)/congestion.rpt
global_route -congestion_iterations $route_iterations \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_flow_timing global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Slew and load first, on wires that the placement estimate made too short,
# the scan enable tree's included
foreach net [$block getNets] {
  if {[string match scan_enable_tree_* [$net getName]]} { $net setDoNotTouch 0 }
}
global_route -start_incremental
scan_enable_free 1
repair_design
scan_enable_free 0
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Options of the router's own for this repair stand with its command lines
set hold_options [expr {[info exists ::env(FLOW_ROUTED_HOLD_OPTIONS)] ? $::env(FLOW_ROUTED_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
east_strip_join

region_limits 1
detailed_placement
check_placement
region_limits 0
global_route -end_incremental

# Gcell edges left over their adjusted capacity, one entry each in the
# report. The router writes the report only when some edge is over.
set congested 0
if {[file exists $::env(FLOW_REPORTS)/congestion.rpt]} {
  set report    [open $::env(FLOW_REPORTS)/congestion.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
}
puts "global_route: $congested gcell edges over the adjusted capacity"

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Highest use of any signal layer in each gcell, in percent of its capacity,
# and the macro outlines, for the congestion picture
set grid     [$block getGCellGrid]
set columns  [$grid getGridX]
set rows     [$grid getGridY]
set layers   [lmap name {M2 M3 M4 M5 M6 M7} {[$block getTech] findLayer $name}]
set map_file [open $::env(FLOW_REPORTS)/congestion_map.txt w]
puts $map_file "grid [llength $columns] [llength $rows]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $map_file "macro [$grid getXIdx [$box xMin]] [$grid getYIdx [$box yMin]] [$grid getXIdx [$box xMax]] [$grid getYIdx [$box yMax]]"
}
for {set row 0} {$row < [llength $rows]} {incr row} {
  set line {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set worst 0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      if {$capacity > 0} {
        set worst [expr {max($worst, round(100.0 * [$grid getUsage $layer $column $row] / $capacity))}]
      }
    }
    lappend line $worst
  }
  puts $map_file $line
}
close $map_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_flow_timing global_route
report_flow_clocks global_route
report_flow_area global_route
report_east_strip global_route

save_stage

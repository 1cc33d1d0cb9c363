# ----------------------------------------------------------------------------
# eco.tcl    Repair of the last violations on the routed database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

read_tree_constraints

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)_before.spef
read_spef $::env(FLOW_OUT)_before.spef

report_flow_timing eco_before

# Clock pins whose slew at SS passes the level's bound, where a level sets
# one. The kit's rule holds the slew at typical, which the flow does not
# time, so the bound at SS stands below it.
proc clock_slew_misses {} {
  if {![info exists ::clock_pin_slew_limit]} { return {} }
  set misses {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::clock_pin_slew_limit} { lappend misses $pin }
  }
  return $misses
}

proc violations {} {
  set count [expr {[tcl::mathop::+ {*}[slew_load_violations]] + [llength [clock_slew_misses]]}]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} { incr count }
    }
  }
  return $count
}

set before [violations]
puts "eco: $before slew, load or slack misses before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nothing to mend leaves the routed database as it is
if {$before == 0} {
  report_flow_area eco
  save_stage
  exit
}

# Cells as they stand, so that only new and resized cells move and only
# their nets are routed again
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# A clock net with a pin over the bound gets a second driver, a copy of its
# own driver on the same parent net, so that the tree keeps its depth, for
# the half of its sinks farthest from the driver, placed at their centre
set split [dict create]
foreach pin [clock_slew_misses] {
  dict set split [get_full_name [get_nets -of_objects $pin]] 1
}
set split_drivers {}
set number 0
foreach name [dict keys $split] {
  set net [$block findNet $name]
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set driver_inst [$driver getInst]
  set parent ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet]; set input_pin [[$iterm getMTerm] getName] }
  }
  lassign [$driver_inst getLocation] driver_x driver_y
  set far [lmap item [lrange [lsort -integer -decreasing -index 0 [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
  }]] 0 [expr {[llength $sinks] / 2 - 1}]] {lindex $item 1}]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $far]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $far]))}]

  set copy     [odb::dbInst_create $block [$driver_inst getMaster] clock_split_[incr number]]
  set copy_net [odb::dbNet_create $block clock_split_net_$number]
  $copy_net setSigType CLOCK
  [$copy findITerm $input_pin] connect $parent
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  lappend split_drivers $driver_inst
  puts [format "eco: %s split, %d of %d sinks on a copy of its driver at (%.2f, %.2f)" $name [llength $far] \
          [llength $sinks] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}

scan_enable_free 1
repair_design
scan_enable_free 0
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# As at global routing, only the ends that miss hold are padded. Without
# that, one end 1.6 ps short at SS took 1,345 buffers onto every end under
# the margin.
set hold_options [expr {[info exists ::env(FLOW_ROUTED_HOLD_OPTIONS)] ? $::env(FLOW_ROUTED_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The split nets' own drivers lost sinks, so their nets are routed again
set changed [concat $changed $split_drivers]
puts "eco: [llength $changed] cells added or resized"

region_limits 1
detailed_placement
check_placement
region_limits 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a changed cell are removed and routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_flow_timing eco
report_flow_area eco
puts "eco: [violations] slew, load or slack misses after repair"

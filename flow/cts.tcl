# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, then setup and hold repair at both corners
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

proc gates_matching {patterns} {
  set gates {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  return [lsort -dictionary $gates]
}

# Each row of gates is placed westward from its east end
proc place_gate_row {gates x y} {
  foreach gate $gates {
    set x [expr {$x - [[$gate getMaster] getWidth]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# The core gates stand in one row along the north edge of the PLL keep-out,
# ending at its north-east corner. The line-buffer column lies east of the
# keep-out, so the corner itself is the nearest free place to the PLL output.
set pll_box   [[$block findInst $pll_instance] getBBox]
set gate_east [expr {[$pll_box xMax] + [um $pll_keepout]}]
set gate_y    [expr {[$pll_box yMax] + [um $pll_keepout]}]

set root_gates [gates_matching $root_gate_match]
place_gate_row $root_gates $gate_east $gate_y
puts "cts: [llength $root_gates] root gates placed west of ([expr {$gate_east / double($dbu)}], [expr {$gate_y / double($dbu)}])"

# The fabric gate stands by the clk_fabric pin on the east edge
set fabric_pin  [[$block findBTerm clk_fabric] getBBox]
set fabric_east [expr {[[$block getCoreArea] xMax] - [um $fabric_gate_inset]}]
set fabric_y    [expr {([$fabric_pin yMin] + [$fabric_pin yMax]) / 2}]

set fabric_gates [gates_matching $fabric_gate_match]
place_gate_row $fabric_gates $fabric_east $fabric_y
puts "cts: [llength $fabric_gates] fabric root gates placed west of ([expr {$fabric_east / double($dbu)}], [expr {$fabric_y / double($dbu)}])"

region_limits 1
detailed_placement
region_limits 0

# The tree builder moves the gates that it starts from. The fabric gate is
# held where it was legalized, so the fabric tree starts at the pin.
foreach gate $fabric_gates {
  $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each SRAM clock pin hangs on its wrapper's own clock gate, a leaf of the
# register tree, so the builder sizes that gate's net for the macro and forms
# no separate macro tree. The pins stay connected for that reason.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

read_tree_constraints

estimate_parasitics -placement
report_flow_timing cts_before_repair

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

region_limits 1
detailed_placement
check_placement
region_limits 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_flow_timing cts
report_flow_clocks cts
report_flow_area cts

save_stage

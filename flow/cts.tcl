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

# The gates stand in one row along the north edge of the PLL keep-out, ending
# at its north-east corner. The line-buffer column lies east of the keep-out,
# so the corner itself is the nearest free place to the PLL output.
set pll_box   [[$block findInst $pll_instance] getBBox]
set gate_east [expr {[$pll_box xMax] + [um $pll_keepout]}]
set gate_y    [expr {[$pll_box yMax] + [um $pll_keepout]}]

set root_gates [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $root_gate_match [$inst getName]] ? $inst : [continue]}
}]]
set x $gate_east
foreach gate $root_gates {
  set x [expr {$x - [[$gate getMaster] getWidth]}]
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED
}
puts "cts: [llength $root_gates] root gates placed west of ([expr {$gate_east / double($dbu)}], [expr {$gate_y / double($dbu)}])"

region_limits 1
detailed_placement
region_limits 0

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

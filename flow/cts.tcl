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

# The tree builder moves the gates that it starts from. Every root gate is
# held where it was legalized, so that the core gates stay by the PLL and
# the trunks behind them stop between frames, and the fabric tree starts at
# the pin.
foreach gate [concat $root_gates $fabric_gates] {
  $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each SRAM clock pin hangs on its wrapper's own clock gate, a leaf of the
# register tree, so the builder sizes that gate's net for the macro and forms
# no separate macro tree. The pins stay connected for that reason.
# The builder stops on a flop that it may not touch, so spare flops that
# the settings hold are freed while it runs, and held again after.
set held_flops {}
if {$spare_flops_held} {
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [is_sequential $inst]} {
      $inst setDoNotTouch 0
      lappend held_flops $inst
    }
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

foreach inst $held_flops {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The ISP's stream has no minimum delay against isp_clk_o, so its input
# registers need the forwarded clock to leave after their own clock pins by
# the hold time, the uncertainty and the margin. The port takes the leaf net
# that clocks most of them, through one delay buffer ahead of its port buffer,
# in place of a hold buffer on every input bit.
proc input_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found $inst
    } elseif {$depth < 3} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[input_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set leaf_counts [dict create]
foreach bterm [$block getBTerms] {
  if {![string match s_axis_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach register [lsort -unique [input_registers [$bterm getNet] 0]] {
    dict incr leaf_counts [[[$register findITerm CLK] getNet] getName]
  }
}
set isp_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]

set forward_pin [lindex [lmap iterm [[[$block findBTerm isp_clk_o] getNet] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}
}] 0]
set forward_input [lindex [lmap iterm [[$forward_pin getInst] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}] 0]
set forward_delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] isp_clock_delay]
set forward_net   [odb::dbNet_create $block isp_clock_delayed]
$forward_net setSigType CLOCK
set port_buffer   [[$forward_input getInst] getBBox]
$forward_delay setLocation [$port_buffer xMin] [$port_buffer yMax]
$forward_delay setPlacementStatus PLACED
$forward_input disconnect
$forward_input connect $forward_net
[$forward_delay findITerm A] connect [$block findNet $isp_leaf]
[$forward_delay findITerm Y] connect $forward_net
puts "cts: isp_clk_o driven from $isp_leaf through [[$forward_delay getMaster] getName], [dict get $leaf_counts $isp_leaf] ISP input registers on that leaf"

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

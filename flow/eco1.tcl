# ----------------------------------------------------------------------------
# eco1.tcl    ECO 1: event toggles and ID version 2 on spares
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Queries and edits
# ----------------------------------------------------------------------------

# Nets whose pins change, routed again at the end
set touched [dict create]

proc mark_touched {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco1: [$net getName] has no driving cell"
}

proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco1: [$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest unused spare of a kind, by the kind's word in its name
proc take_spare {kind place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {![string match "spare_g*_${kind}_*" [$inst getName]] || [dict exists $::used [$inst getName]]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco1: no free spare of kind $kind" }
  dict set ::used [$best getName] [expr {$best_distance / double($::dbu)}]
  $best setDoNotTouch 0
  puts [format "eco1: %-28s %5.1f um from its anchor" [$best getName] [expr {$best_distance / double($::dbu)}]]
  return $best
}

# An input of a spare or of a frozen cell moves to another net
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  mark_touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_touched $net
}

# A spare's open output drives a new net
proc drive {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  mark_touched $net
  return $net
}

# The tie net of a spare's own group, low or high
proc group_tie {inst level} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set net [$::block findNet ${group}_tie_$level]
  if {$net eq "NULL"} { error "eco1: no tie net ${group}_tie_$level" }
  return $net
}

# Tie net of the group nearest to a place, low or high, which stays a tie
proc nearest_tie {level place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {![string match "spare_g*_tie${level}_*" [$inst getName]]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco1: no tie cell of level $level" }
  return [group_tie $best $level]
}

# Net of the buffer tree below a root, of the root's polarity or inverted,
# whose driver is nearest to a place. A net that gains a load is routed
# again whole, so each load of a net counts as some distance.
proc tree_net {root inverted place} {
  lassign $place x y
  set best ""
  set best_cost 0
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net polarity
      if {$polarity == $inverted} {
        lassign [centre [[driver $net] getInst]] dx dy
        set cost [expr {abs($dx - $x) + abs($dy - $y)}]
        incr cost [expr {round([llength [$net getITerms]] * $::eco_load_distance * $::dbu)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [list [pin_net $inst Y] $polarity]
        } elseif {[string match INV* $master]} {
          lappend next [list [pin_net $inst Y] [expr {1 - $polarity}]]
        }
      }
    }
    set nets $next
  }
  if {$best eq ""} { error "eco1: no net of polarity $inverted below [$root getName]" }
  return $best
}

# Nets of a net's own polarity behind its buffers and pairs of inverters
proc same_polarity {net} {
  set same [list $net]
  set items [list [list $net 0]]
  while {[llength $items]} {
    set next {}
    foreach item $items {
      lassign $item from polarity
      foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set turned $polarity
        } elseif {[string match INV* $master]} {
          set turned [expr {1 - $polarity}]
        } else {
          continue
        }
        set output [pin_net $inst Y]
        if {$turned == 0} { lappend same $output }
        lappend next [list $output $turned]
      }
    }
    set items $next
  }
  return $same
}

# The input pin of the cone of a cell's input, within a few gates, that
# reads a net or a buffered copy of it of the same polarity. Repair buffers
# of the layout and inverters that synthesis shares stand between them.
proc cone_pin {sink pin net depth} {
  set same  [same_polarity $net]
  set found {}
  set nets [list [pin_net $sink $pin]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cone_net $nets {
      set inst [[driver $cone_net] getInst]
      if {[is_sequential $inst]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getNet] in $same} {
          lappend found $iterm
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] pins read [$net getName] or its copies in the cone of [$sink getName]"
  }

  # Every gate from the pin to the sink serves that sink alone
  set inst [[lindex $found 0] getInst]
  while {$inst ne $sink} {
    set loads [lmap iterm [[[driver_of $inst] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { error "eco1: [$inst getName] also serves other logic" }
    set inst [[lindex $loads 0] getInst]
  }
  return [lindex $found 0]
}

set spares [lmap inst [$block getInsts] {expr {[string match spare_g* [$inst getName]] ? $inst : [continue]}}]
set used [dict create]
puts "eco1: [llength $spares] spare cells in the database"

# Distance in um that one load of a buffer tree's net counts as
set eco_load_distance 1.5

# ----------------------------------------------------------------------------
# Core side: a toggle for each event kind
# ----------------------------------------------------------------------------

# toggle <= reset ? 0 : toggle ^ (next_event & (start | !event)), where the
# event register's D already holds the reset. The flop keeps QN only, so
# the XOR of QN and the first-event term is the inverted next value, which
# the NOR with the active-high reset turns back.
set capture_valid [register {u_isp_rx.capture_valid_q$_SDFF_PP0_}]
set capture_user  [register {u_isp_rx.capture_user_q$_DFF_P_}]
set anchor [centre [register {u_isp_rx.events_q[1]$_SDFF_PP0_}]]

set start_gate [take_spare nor2 $anchor]
rewire $start_gate A [pin_net $capture_valid QN]
rewire $start_gate B [pin_net $capture_user QN]
set start [drive $start_gate Y eco1_frame_start]

# The active-high core reset comes from the gate that joins the reset
# synchronizer's output with the release after lock
set core_reset_gate ""
foreach iterm [[pin_net [register u_clk_rst.u_core_reset.u_bypass] Y] getITerms] {
  if {[$iterm isInputSignal] && [string match NAND2* [[[$iterm getInst] getMaster] getName]]} {
    set core_reset_gate [$iterm getInst]
  }
}
if {$core_reset_gate eq ""} { error "eco1: no reset gate on the core reset synchronizer" }
set core_reset [pin_net $core_reset_gate Y]

foreach bit {0 1 2} {
  set event  [register "u_isp_rx.events_q\[$bit\]\$_SDFF_PP0_"]
  set status [register "u_ahb_regs.u_core_status_sync.stage1_q\[$bit\]\$_SDFF_PP0_"]
  set here   [centre $event]

  set toggle [take_spare sdfh $here]
  rewire $toggle CLK [pin_net $event CLK]
  set toggle_n [drive $toggle QN eco1_events_toggle_n_$bit]

  set first_gate [take_spare oa21 $here]
  rewire $first_gate A1 $start
  rewire $first_gate A2 [pin_net $event QN]
  rewire $first_gate B  [pin_net $event D]
  set first [drive $first_gate Y eco1_events_first_$bit]

  set change_gate [take_spare xor2 $here]
  rewire $change_gate A $toggle_n
  rewire $change_gate B $first
  set change_n [drive $change_gate Y eco1_events_change_n_$bit]

  set next_gate [take_spare nor2 $here]
  rewire $next_gate A $change_n
  rewire $next_gate B [tree_net $core_reset 0 [centre $next_gate]]
  set next [drive $next_gate Y eco1_events_next_$bit]
  rewire $toggle D $next

  # The status synchronizer reads the toggle where it read the level. The
  # layout's repair buffers stand in that cone, so the search goes six gates
  # deep.
  set crossing [cone_pin $status D [pin_net $event QN] 6]
  rewire [$crossing getInst] [[$crossing getMTerm] getName] $toggle_n
}

# ----------------------------------------------------------------------------
# Fabric side: an event on each change of a toggle
# ----------------------------------------------------------------------------

# The AND term of the gate before each event bit becomes
# reset_n & (sync ^ seen) & (sync | link_up): a rise as before, or a fall
# while the link is up. Both flops keep QN only, and the XOR of two
# inverted values is that of the values.
set link_up_n    [pin_net [register {u_ahb_regs.link_up_q$_DFF_P_}] QN]
set fabric_reset [pin_net [register u_clk_rst.u_fabric_reset.u_bypass] Y]

foreach bit {0 1 2} {
  set event [register "u_ahb_regs.event_q\[[expr {$bit + 3}]\]\$_SDFF_PP0_"]
  set sync  [register "u_ahb_regs.u_core_status_sync.stage2_q\[$bit\]\$_SDFF_PP0_"]
  set seen  [register "u_ahb_regs.core_events_seen_q\[$bit\]\$_SDFF_PP0_"]
  set merge [[driver [pin_net $event D]] getInst]
  if {![string match AO32* [[$merge getMaster] getName]]} {
    error "eco1: [$event getName] is fed by [[$merge getMaster] getName], not an AO32"
  }
  set here [centre $merge]

  set change_gate [take_spare xor2 $here]
  rewire $change_gate A [pin_net $sync QN]
  rewire $change_gate B [pin_net $seen QN]
  set change [drive $change_gate Y eco1_event_change_$bit]

  set either_gate [take_spare nand2 $here]
  rewire $either_gate A [pin_net $sync QN]
  rewire $either_gate B $link_up_n
  set either [drive $either_gate Y eco1_event_either_$bit]

  rewire $merge A1 $change
  rewire $merge A2 [tree_net $fabric_reset 0 $here]
  rewire $merge A3 $either
}

# ----------------------------------------------------------------------------
# ID version 2
# ----------------------------------------------------------------------------

# Read data bit 8 loses the ID select and bit 9 gains it, ahead of each
# port buffer. Bit 8 of the select's term reads the register's QN, so that
# pin takes the value that QN has while ID is not selected, from the tie of
# the nearest group. Bit 9 takes the select through an AND-OR.
set select_n [pin_net [register {u_ahb_regs.select_q[0]$_DFFE_PP_}] QN]

set buffer [[driver [[$block findBTerm {ahb_hrdata[8]}] getNet]] getInst]
set term [cone_pin $buffer A $select_n 4]
set term_gate [$term getInst]
set tie [nearest_tie hi [centre $term_gate]]
rewire $term_gate [[$term getMTerm] getName] $tie

set buffer [[driver [[$block findBTerm {ahb_hrdata[9]}] getNet]] getInst]
set set_gate [take_spare ao21 [centre $buffer]]
rewire $set_gate A1 [tree_net $select_n 1 [centre $buffer]]
rewire $set_gate A2 [group_tie $set_gate hi]
rewire $set_gate B  [pin_net $buffer A]
rewire $buffer A [drive $set_gate Y eco1_id_version_9]

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [dict size $used] spares used, [dict size $touched] nets routed again"

# The router would move the wires of other nets as well. Each routed net
# that is not touched is held as a special net with its shapes as special
# wires for the routing, and gets its own wire back after.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco1: [llength $held] nets held"

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(FLOW_REPORTS)/eco1_route_drc.rpt -verbose 1

foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set channel [open $::env(FLOW_REPORTS)/eco1_route_drc.rpt]
puts "eco1: [regexp -all -line {^violation type:} [read $channel]] router markers left"
close $channel

set channel [open $::env(FLOW_OUT)_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Database and extracted timing
# ----------------------------------------------------------------------------

save_stage

read_tree_constraints
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef

report_flow_timing eco1
report_flow_clocks eco1
report_flow_area eco1
foreach net [lsort [dict keys $touched]] {
  report_net -digits 1 $net
}

# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by clock domain and location
# ----------------------------------------------------------------------------

source flow/load.tcl

source flow/scan.tcl

# Scan flops by domain and edge
set domains [flop_domains]
set flops   [dict create]
dict for {name domain} $domains {
  set inst [$block findInst $name]
  dict lappend flops $domain,[expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}] $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of the bin height, taken west to east and east to west in turn
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / [um $::scan_row_bin])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Equal parts of a domain's flops, in strips from west to east
proc strips {insts count} {
  set sorted [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
  set parts {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# Flops behind one clock gate are chained together, and the groups follow
# each other in the order of their gates, so that few shift hops cross from
# one gated branch of the tree to another. Such a hop sees the skew between
# two branches and needs hold buffers in most cases.
proc gate_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gates [$inst findITerm CLK]] $inst
  }
  set order {}
  foreach gates [lsort [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $gates]]
  }
  return $order
}

# Falling-edge flops shift ahead of rising-edge flops, so that each stage
# takes the value its predecessor held before the clock cycle.
set chains {}
foreach domain [lsort -unique $scan_chain_domains] {
  set count [llength [lsearch -all -exact $scan_chain_domains $domain]]
  set all {}
  foreach edge {fall rise} {
    if {[dict exists $flops $domain,$edge]} { lappend all {*}[dict get $flops $domain,$edge] }
  }
  if {[llength $all] < $count} {
    error "scan_stitch: $domain has [llength $all] scan flops for $count chains"
  }
  foreach part [strips $all $count] {
    set fall [gate_groups [lmap inst $part {expr {[string match SDFL* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    set rise [gate_groups [lmap inst $part {expr {[string match SDFL* [[$inst getMaster] getName]] ? [continue] : $inst}}]]
    set order [concat $fall $rise]
    # Move the nearest flop that is no first stage to the end
    if {[first_stage [lindex $order end] $domains]} {
      set tail [expr {[llength $order] - 1}]
      for {set index [expr {$tail - 1}]} {$index >= [llength $fall]} {incr index -1} {
        if {![first_stage [lindex $order $index] $domains]} break
      }
      if {$index < [llength $fall]} { error "scan_stitch: a $domain chain has no rising-edge flop to end on" }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }
    dict lappend chains $domain $order
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]

# Chains in port order: the n-th chain of a domain takes the n-th port of it
for {set index 0} {$index < [llength $scan_chain_domains]} {incr index} {
  set domain [lindex $scan_chain_domains $index]
  set order  [lindex [dict get $chains $domain] [llength [lsearch -all -exact [lrange $scan_chain_domains 0 $index-1] $domain]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port gets a buffer of its own in place of its tie
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied  [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  lassign [location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $report "chain $index $domain [llength $order] flops, [llength [lmap inst $order {expr {[string match SDFL* [[$inst getMaster] getName]] ? 1 : [continue]}}]] falling-edge, each stage inverting"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $index, $domain, [llength $order] flops"
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Halves the sinks by location until each part fits one buffer, then drives
# the parts' buffers the same way, up to a single root buffer. The leaves take
# many flops close together. Above them every net spans a larger share of the
# die, so the trunk levels take few sinks and a strong buffer to keep the
# wire's slew within the Liberty limit at the slow corner.
proc fanout_tree {net sinks leaf_master leaf_limit trunk_master trunk_limit prefix} {
  set level 0
  set master $leaf_master
  set limit  $leaf_limit
  while {[llength $sinks] > 1} {
    set groups [list $sinks]
    set done {}
    while {[llength $groups]} {
      set group  [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $limit} { lappend done $group; continue }
      set xs [lmap sink $group {lindex [sink_location $sink] 0}]
      set ys [lmap sink $group {lindex [sink_location $sink] 1}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
      set sorted [lmap item [lsort -integer -index 0 [lmap sink $group {list [lindex [sink_location $sink] $axis] $sink}]] {lindex $item 1}]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set drivers {}
    set number 0
    foreach group $done {
      set buffer [odb::dbInst_create $::block $master "${prefix}_${level}_$number"]
      set leaf   [odb::dbNet_create $::block "${prefix}_${level}_${number}_net"]
      set xs [lmap sink $group {lindex [sink_location $sink] 0}]
      set ys [lmap sink $group {lindex [sink_location $sink] 1}]
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        $sink disconnect
        $sink connect $leaf
      }
      [$buffer findITerm Y] connect $leaf
      lappend drivers [$buffer findITerm A]
      incr number
    }
    set sinks $drivers
    set master $trunk_master
    set limit  $trunk_limit
    incr level
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $level
}

proc sink_location {iterm} {
  return [location [$iterm getInst]]
}

# Sinks of a net through the buffers and inverter pairs that placement may
# have put in, which are removed
proc tree_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      if {$inverted} { error "scan_stitch: [$inst getName] takes [$net getName] inverted" }
      lappend sinks $iterm
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set inner [$pin getNet] }
    }
    lappend sinks {*}[tree_sinks $inner [expr {$inverted ^ [get_property $cell is_inverter]}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
  }
  return $sinks
}

set scan_enable [$block findNet scan_en]
set sinks  [tree_sinks $scan_enable]
set levels [fanout_tree $scan_enable $sinks [[ord::get_db] findMaster $scan_enable_buffer] $scan_enable_fanout \
              [[ord::get_db] findMaster $scan_enable_trunk_buffer] $scan_enable_trunk_fanout scan_enable_tree]

# Timing-driven placement would otherwise remove the tree's buffers, since
# the enable is a constant in both modes. The mark is lifted for the repair
# after global routing.
foreach net [$block getNets] {
  if {[string match scan_enable_tree_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "scan_stitch: scan_en drives [llength $sinks] pins through $levels levels of buffers"

# ----------------------------------------------------------------------------
# Pins against the placed cells
# ----------------------------------------------------------------------------

source flow/pins.tcl

save_stage

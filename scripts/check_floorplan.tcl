# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, scan and spare rules of the placed design
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan.tcl

set failures 0
proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Floorplan figures as the floorplan stage derived them
set figures [dict create]
set handle [open $::env(FLOW_REPORTS)/floorplan.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> name value]} { dict set figures $name $value }
}
close $handle

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_llx    [microns [$core xMin]]
set core_lly    [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The core is the frozen outline, which is 1.3:1 and gives the planned
# utilization to the cell area that it was derived from, within a row or a
# site of rounding. RTL changed after the outline freeze fills the same core
# further, so the starting utilization of this netlist is printed, and the
# region limits below bound it.
set starting [expr {([dict get $figures std_area] + [dict get $figures macro_area]) / ($core_width * $core_height)}]
if {[info exists die_slot]} {
  # A derivative's die lies inside its slot, and its core is the die less
  # the edge, rounded down to sites and rows
  lassign $die_slot slot_width slot_height
  set die_width  [microns [$die dx]]
  set die_height [microns [$die dy]]
  if {$die_width > $slot_width + 0.0005 || $die_height > $slot_height + 0.0005 ||
      $die_width * $die_height > $die_slot_area + 0.0005} {
    fail [format "die %.3f x %.3f um (%.1f um2) outside the slot of %.3f x %.3f um and %.1f um2" \
            $die_width $die_height [expr {$die_width * $die_height}] $slot_width $slot_height $die_slot_area]
  }
  set site       [[lindex [$block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set wider [expr {$core_width + $site_width + 2 * $core_margin}]
  if {abs($core_llx - $core_margin) > 0.0005 || abs($core_lly - $core_margin) > 0.0005 ||
      abs($die_width - $core_width - 2 * $core_margin) > 0.0005 ||
      abs($die_height - $core_height - 2 * $core_margin) > 0.0005 ||
      $slot_height - 2 * $core_margin - $core_height > $row_height - 0.0005 ||
      ($wider <= $slot_width + 0.0005 && $wider * $die_height <= $die_slot_area + 0.0005)} {
    fail [format "core %.3f x %.3f um at (%.3f, %.3f) does not follow from the die by the %.2f um edge" \
            $core_width $core_height $core_llx $core_lly $core_margin]
  }
  puts [format "check_floorplan: die %.3f x %.3f um (%.1f um2) in the slot of %.1f x %.1f um and %.0f um2" \
          $die_width $die_height [expr {$die_width * $die_height}] $slot_width $slot_height $die_slot_area]
  puts [format "check_floorplan: utilization at the floorplan %.1f %%" [expr {100 * $starting}]]
} else {
  lassign $core_frozen frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    fail [format "core %.3f x %.3f um, frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
  }
  set planned [expr {($core_frozen_cells + [dict get $figures macro_area]) / ($frozen_width * $frozen_height)}]
  if {abs($planned - $core_utilization) > 0.005} {
    fail [format "frozen outline at utilization %.3f of its cell area, planned %.3f" $planned $core_utilization]
  }
  if {abs($core_width / $core_height - $aspect_ratio) > 0.01} {
    fail [format "core %.2f x %.2f um is %.3f:1, planned %.2f:1" $core_width $core_height \
            [expr {$core_width / $core_height}] $aspect_ratio]
  }
  puts [format "check_floorplan: utilization at the floorplan %.1f %%, %.1f %% at the outline freeze" \
          [expr {100 * $starting}] [expr {100 * $planned}]]
}

# Cell density of each region against its limit; global placement may
# overfill a bin by its overflow target, so that much is allowed.
proc region_density {box} {
  lassign [lmap value $box {um $value}] x1 y1 x2 y2
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set rows 0.0
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], $x2) - max([$rbox xMin], $x1)}]
    set dy [expr {min([$rbox yMax], $y2) - max([$rbox yMin], $y1)}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  return [expr {$rows > 0 ? 100 * $cells / $rows : 0}]
}

set regions [list lane_box $lane_max_density west_box $west_max_density east_box $east_max_density]
foreach box [dict get $figures channel_boxes] {
  lappend regions [list channel $box] $channel_max_density
}
set limits [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set bbox [$blockage getBBox]
    dict set limits [format "%.2f %.2f" [microns [$bbox xMin]] [microns [$bbox yMin]]] [$blockage getMaxDensity]
  }
}
# The limits hold for placement. The final database has fill in every row
# and no longer holds the partial blockages, so they are not checked there.
if {[info exists ::env(FLOOR_CHECK_FINAL)]} {
  set regions {}
}
foreach {region limit} $regions {
  set box [expr {[llength $region] == 2 ? [lindex $region 1] : [dict get $figures $region]}]
  set key [format "%.2f %.2f" {*}[lrange $box 0 1]]
  if {![dict exists $limits $key] || abs([dict get $limits $key] - $limit) > 0.5} {
    fail "region [lindex $region 0] at $key has no density limit of $limit %"
  }
  set density [region_density $box]
  puts [format "check_floorplan: %-8s %5.1f %% of its rows, limit %d %%" [lindex $region 0] $density $limit]
  if {$density > $limit + 100 * $placement_overflow} {
    fail [format "region %s is %.1f %% full, over its limit of %d %%" [lindex $region 0] $density $limit]
  }
}

# ----------------------------------------------------------------------------
# PLL and its keep-out
# ----------------------------------------------------------------------------

set pll     [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set keep_x1 [expr {[microns [$pll_box xMin]] - $pll_keepout}]
set keep_y1 [expr {[microns [$pll_box yMin]] - $pll_keepout}]
set keep_x2 [expr {[microns [$pll_box xMax]] + $pll_keepout}]
set keep_y2 [expr {[microns [$pll_box yMax]] + $pll_keepout}]

if {$keep_x1 < $core_llx - 0.01 || $keep_y1 < $core_lly - 0.01 ||
    $keep_x1 > $core_llx + 1.0 || $keep_y1 > $core_lly + 1.0} {
  fail "the PLL keep-out does not sit in the south-west corner of the core"
}

# Hard placement blockage over the keep-out, and no cell or row in it
set blocked 0
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] &&
      [microns [$bbox xMin]] <= $keep_x1 + 0.01 && [microns [$bbox yMin]] <= $keep_y1 + 0.01 &&
      [microns [$bbox xMax]] >= $keep_x2 - 0.01 && [microns [$bbox yMax]] >= $keep_y2 - 0.01} {
    set blocked 1
  }
}
if {!$blocked} { fail "no placement blockage covers the PLL keep-out" }

proc inside_keepout {bbox} {
  return [expr {[microns [$bbox xMax]] > $::keep_x1 && [microns [$bbox xMin]] < $::keep_x2 &&
                [microns [$bbox yMax]] > $::keep_y1 && [microns [$bbox yMin]] < $::keep_y2}]
}
# Cells by their centres, since global placement may leave an edge over the
# line before legalization
foreach inst [$block getInsts] {
  if {$inst eq $pll} continue
  set bbox [$inst getBBox]
  set cx [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set cy [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  if {$cx > $keep_x1 && $cx < $keep_x2 && $cy > $keep_y1 && $cy < $keep_y2} {
    fail "[$inst getName] lies in the PLL keep-out"
  }
}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} { fail "row [$row getName] runs into the PLL keep-out" }
}

# Routing keep-out: the ring round the PLL blocked on every signal layer but
# for the openings in front of its pins
set ring_area [expr {($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1) - [microns [$pll_box dx]] * [microns [$pll_box dy]]}]
foreach layer $pll_route_layers {
  set covered 0.0
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[[$bbox getTechLayer] getName] ne $layer || ![inside_keepout $bbox]} continue
    set covered [expr {$covered + [microns [$bbox dx]] * [microns [$bbox dy]]}]
  }
  if {$covered < 0.95 * $ring_area} {
    fail [format "routing keep-out on %s covers %.1f of %.1f um2" $layer $covered $ring_area]
  }
}

# Core straps stop at the keep-out; the PLL pair has straps of its own
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set name   [$net getName]
  set on_pll [expr {$name in {VDDPLL VSSPLL}}]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      lappend layers [[$wire getTechLayer] getName]
      if {!$on_pll && [inside_keepout $wire]} {
        fail "$name has a wire on [[$wire getTechLayer] getName] in the PLL keep-out"
        break
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} { fail "$name has no straps on $layer" }
  }
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set die  [$::block getDieArea]
  set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

set sides {
  west  {isp_clk_o s_axis_*}
  east  {m_axi_* ahb_* irq clk_fabric fabric_rst_n}
  south {clk_ref rst_n scan_*}
}
set middle [expr {[microns [$die yMax]] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$expected eq ""} {
    fail "port $name has no planned edge"
  } elseif {[edge_of $bterm] ne $expected} {
    fail "port $name is on the [edge_of $bterm] edge, planned $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} { fail "port $name has a pin above M7" }
    }
  }
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match s_axis_* $name] && abs($y - $middle) > $isp_pin_span / 2 + 1} {
    fail "port $name is not in the middle of the west edge"
  }
  if {$name eq "isp_clk_o" && ($y < $keep_y2 || $y > $keep_y2 + 5)} {
    fail "port isp_clk_o is not just above the PLL keep-out"
  }
  if {$name eq "clk_ref" && ($x < [microns [$pll_box xMin]] || $x > [microns [$pll_box xMax]])} {
    fail "port clk_ref is not below the PLL"
  }
}

# ----------------------------------------------------------------------------
# SRAM columns and orientation
# ----------------------------------------------------------------------------

# Side on which a macro's signal pins lie, after its orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[string match $line_buffer_match $name]} {
    if {[pin_side $inst] ne "east"} { fail "line-buffer macro $name faces [pin_side $inst], planned east" }
    set x [expr {[microns [[$inst getBBox] xMin]] - $core_llx}]
    if {$x < $line_buffer_x - 5 || $x > $line_buffer_x + 10} {
      fail [format "line-buffer macro %s stands %.1f um from the west edge, planned about %.0f" $name $x $line_buffer_x]
    }
  } elseif {[string match $bank_match $name]} {
    dict lappend columns [lindex [name_indexes $name] end] [list [lindex [name_indexes $name] 0] $inst]
  }
}
foreach column [lsort -integer [dict keys $columns]] {
  set planned [expr {$column % 2 ? "west" : "east"}]
  set xs {}
  set order {}
  foreach item [dict get $columns $column] {
    lassign $item bank inst
    if {[pin_side $inst] ne $planned} {
      fail "bank macro [$inst getName] faces [pin_side $inst], planned $planned toward its channel"
    }
    lappend xs [[$inst getBBox] xMin]
    lappend order [list [[$inst getBBox] yMin] $bank]
  }
  if {[llength [lsort -unique $xs]] != 1} { fail "bank column $column is not one column" }
  set banks [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
  if {$banks ne [lsort -integer $banks]} { fail "bank column $column holds its banks out of order: $banks" }
}
if {[dict size $columns] != 5} { fail "the bank array has [dict size $columns] columns, planned 5" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan flop whose SI a net reaches, through the buffers and inverter pairs
# that repair may have put in. Where a flop also drives a wide control net,
# its successor's SI can sit nine levels down that net's buffer tree
# (g_lane[2].u_lane.start_1), so the search goes 16 levels deep.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[[$inst getMaster] isBlock] || [is_sequential $inst] || [llength [input_pins $inst]] != 1} continue
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# The constraints time each chain's ports on its own domain's clock
set domain_clocks [dict create core clk_core fabric clk_fabric ref clk_ref]
if {[lmap domain $scan_chain_domains {dict get $domain_clocks $domain}] ne [list {*}$scan_chain_clocks]} {
  fail "the scan ports' clocks in the constraints differ from the chains' domains"
}

# Domains of the scan flops. The spare flops have their clock pins tied and
# belong to no domain.
set roots   [dict create $pll_instance/clk_out core clk_fabric fabric clk_ref ref]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $roots $root]} {
    fail "scan flop [$inst getName] is clocked from '$root', which is no domain root"
    continue
  }
  dict set domains [$inst getName] [dict get $roots $root]
}
set seen    [dict create]
for {set index 0} {$index < [llength $scan_chain_domains]} {incr index} {
  set domain [lindex $scan_chain_domains $index]
  set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain  {}
  while {$net ne "NULL"} {
    set next [next_in_chain $net]
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] $index
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $chain]} {
    fail "scan_in\[$index\] reaches no scan flop"
    continue
  }

  # The last flop reaches scan_out through buffers alone
  set out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [net_driver $out]
  while {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [llength [input_pins [$driver getInst]]] == 1 &&
         ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[lindex [input_pins [$driver getInst]] 0] getNet]]
  }
  if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || [$driver getInst] ne [lindex $chain end]} {
    fail "scan_out\[$index\] is not driven by the last flop of chain $index"
  }

  set falling 1
  foreach inst $chain {
    if {[dict get $domains [$inst getName]] ne $domain} {
      fail "chain $index ($domain) holds [$inst getName] of the [dict get $domains [$inst getName]] domain"
      break
    }
    set is_falling [string match SDFL* [[$inst getMaster] getName]]
    if {$is_falling && !$falling} { fail "chain $index has a falling-edge flop after a rising-edge one" }
    set falling $is_falling
  }
  if {[first_stage [lindex $chain end] $domains]} {
    fail "chain $index ends on a synchronizer stage, [[lindex $chain end] getName]"
  }
  puts "check_floorplan: chain $index, $domain, [llength $chain] flops"
}
dict for {name domain} $domains {
  if {![dict exists $seen $name]} { fail "scan flop $name is in no chain" }
}

# Flops that stay out of the chains are those with an asynchronous reset
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_sequential $inst] && [string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    fail "flop [$inst getName] ($master) was not replaced by a scan flop"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups that the spare stage placed
set plan_file $::env(FLOW_REPORTS)/spares.txt
set planned 0
if {![file exists $plan_file]} {
  fail "no spare plan in $plan_file"
} else {
  set handle [open $plan_file]
  regexp -line {^groups\s+(\d+)$} [read $handle] -> planned
  close $handle
  if {$planned == 0} { fail "the spare plan in $plan_file holds no groups" }
}

# Contents of a group by kind
set kinds [concat $spare_cells [list tielo $spare_tie_low $spare_tie_cells tiehi $spare_tie_high $spare_tie_cells]]
set group_size 0
set planned_master [dict create]
foreach {kind master count} $kinds {
  dict set planned_master $kind $master
  incr group_size $count
}

# Spares by group, by name
set members [dict create]
set counts  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp "^${spare_prefix}g(\\d+)_(\[a-z0-9\]+)_\\d+\$" $name -> group kind] ||
      ![dict exists $planned_master $kind]} {
    fail "spare $name is of no planned kind"
    continue
  }
  if {$master ne [dict get $planned_master $kind]} {
    fail "spare $name is a $master, planned [dict get $planned_master $kind]"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fail "spare $name is not placed" }
  dict lappend members $group $inst
  dict incr counts $kind
}

foreach {kind master count} $kinds {
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  if {$found != $planned * $count} {
    fail "$found spares of kind $kind ($master), planned $planned groups of $count"
  }
}
if {[dict size $members] != $planned} {
  fail "[dict size $members] spare groups, planned $planned"
}

# Every input on its own group's tie net, driven by a tie cell of the group;
# every cell on a tie net carries the prefix
set tie_masters [list $spare_tie_low $spare_tie_high]
dict for {group cells} $members {
  set tag ${spare_prefix}g$group
  if {[llength $cells] != $group_size} { fail "spare group $tag holds [llength $cells] cells, planned $group_size" }
  foreach inst $cells {
    if {[[$inst getMaster] getName] in $tie_masters} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set pin   [$inst getName]/[$mterm getName]
      set level [expr {[$mterm getName] in $spare_high_pins ? "hi" : "lo"}]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        fail "spare input $pin is not connected"
        continue
      }
      set driver [net_driver $net]
      if {![regexp "^${tag}_tie_${level}(_\\d+)?\$" [$net getName]] || $driver eq "" ||
          [$driver getTypeName] ne "dbITerm" || ![string match ${tag}_tie${level}_* [[$driver getInst] getName]]} {
        fail "spare input $pin is on [$net getName], not on a tie net of $tag"
        continue
      }
      foreach load [$net getITerms] {
        if {![string match $spare_prefix* [[$load getInst] getName]]} {
          fail "[[$load getInst] getName] on spare tie net [$net getName] lacks the prefix $spare_prefix"
        }
      }
    }
  }
}

# Every register within the distance of a group's centre, the middle of its
# cells' outline, and those of the control units within their own
set centres {}
dict for {group cells} $members {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}
set limit      [um $spare_distance]
set unit_limit [um $spare_unit_distance]
set worst      0
set worst_name ""
set far        0
set unit_worst [dict create]
set unit_far   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match $spare_prefix* $name] || ![is_sequential $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach {centre_x centre_y} $centres {
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  if {$nearest > $limit && [incr far] <= 5} {
    fail [format "register %s has no spare group within %.1f um (%.2f um)" $name $spare_distance [microns $nearest]]
  }
  foreach unit $spare_units {
    if {![string match $unit.* $name]} continue
    if {![dict exists $unit_worst $unit] || $nearest > [dict get $unit_worst $unit]} { dict set unit_worst $unit $nearest }
    if {$nearest > $unit_limit && [incr unit_far] <= 5} {
      fail [format "register %s of %s has no spare group within %.1f um (%.2f um)" $name $unit \
              $spare_unit_distance [microns $nearest]]
    }
  }
}
if {$far > 5} { fail "[expr {$far - 5}] more registers have no spare group within $spare_distance um" }
if {$unit_far > 5} { fail "[expr {$unit_far - 5}] more registers of the control units are out of reach" }
foreach unit $spare_units {
  if {![dict exists $unit_worst $unit]} {
    fail "no register of $unit"
    continue
  }
  puts [format "check_floorplan: spares, %-14s worst register distance %5.2f um, limit %.1f um" \
          $unit [microns [dict get $unit_worst $unit]] $spare_unit_distance]
}
puts [format "check_floorplan: spares, %d groups of %d cells, worst register distance %.2f um (%s), limit %.1f um" \
        [dict size $members] $group_size [microns $worst] $worst_name $spare_distance]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7, the top straps on M8 and M9
if {![regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high] || $high > 7} {
  fail "signal layers $signal_layers reach above M7"
}
if {![regexp {^M(\d+)-M(\d+)$} $clock_layers -> low high] || $high > 7} {
  fail "clock layers $clock_layers reach above M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      fail "signal net [$net getName] is routed above M7"
      break
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"

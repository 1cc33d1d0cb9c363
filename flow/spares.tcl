# ----------------------------------------------------------------------------
# spares.tcl    Spare cell groups over the placed core
# ----------------------------------------------------------------------------

source flow/load.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set contents {}
foreach {kind name count} $spare_cells {
  for {set index 1} {$index <= $count} {incr index} {
    lappend contents $kind $index $name
  }
}
for {set index 1} {$index <= $spare_tie_cells} {incr index} {
  lappend contents tielo $index $spare_tie_low tiehi $index $spare_tie_high
}

foreach {kind index name} $contents {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: the kit has no $name" }
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} { error "spares: $name is barred by $pattern" }
  }
  set masters($name) $master
}

# Cells stacked into the group's rows, widest first into the shortest row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stack [lrepeat $spare_rows {}]
set widths [lrepeat $spare_rows 0]
foreach item [lsort -integer -decreasing -index 3 [lmap {kind index name} $contents {
  list $kind $index $name [$masters($name) getWidth]
}]] {
  set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset stack $row [concat [lindex $stack $row] [list [lrange $item 0 2]]]
  lset widths $row [expr {[lindex $widths $row] + [lindex $item 3]}]
}
set group_width  [tcl::mathfunc::max {*}$widths]
set group_height [expr {$spare_rows * $row_height}]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set sequential [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![dict exists $sequential $name]} { dict set sequential $name [is_sequential $inst] }
  if {![dict get $sequential $name]} continue
  set box [$inst getBBox]
  lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Hard placement blockages (the PLL keep-out) and every macro with its halo
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bank_columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [um [expr {[$inst getName] eq $pll_instance ? $pll_keepout : $sram_halo}]]
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match $bank_match [$inst getName]]} { dict lappend bank_columns [$box xMin] $inst }
}

# Channels of the bank array: between two columns whose pins face each other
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

set channels {}
set previous ""
foreach x [lsort -integer [dict keys $bank_columns]] {
  set column [dict get $bank_columns $x]
  if {$previous ne "" && [pin_side [lindex $previous 0]] eq "east" && [pin_side [lindex $column 0]] eq "west"} {
    set boxes [lmap inst [concat $previous $column] {$inst getBBox}]
    set channel [list [tcl::mathfunc::max {*}[lmap inst $previous {[$inst getBBox] xMax}]] \
                      [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                      [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]] \
                      [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    lappend keepouts $channel
    lappend channels $channel
    puts [format "spares: channel %.2f to %.2f um kept free" [microns [lindex $channel 0]] [microns [lindex $channel 2]]]
  }
  set previous $column
}

# Where a level keeps every channel free, the channel of a last column that
# faces east alone is kept free too, as the floorplan stage sized it
if {$spare_free_channels eq "all" && $previous ne "" && [pin_side [lindex $previous 0]] eq "east"} {
  set handle [open $::env(FLOW_REPORTS)/floorplan.txt]
  regexp -line {^channel_boxes\s+(.*)$} [read $handle] -> boxes
  close $handle
  set column_x2 [tcl::mathfunc::max {*}[lmap inst $previous {[$inst getBBox] xMax}]]
  foreach box $boxes {
    lassign [lmap value $box {um $value}] x1 y1 x2 y2
    if {$x1 < $column_x2 + [um 1.0] && $x2 > $column_x2} {
      set channel [list $column_x2 $y1 $x2 $y2]
      lappend keepouts $channel
      lappend channels $channel
      puts [format "spares: channel %.2f to %.2f um kept free" [microns $column_x2] [microns $x2]]
    }
  }
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

# Free x intervals of each row height, after the keep-outs
proc subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$end <= $low || $start >= $high} {
      lappend result $interval
      continue
    }
    if {$start < $low} { lappend result [list $start $low] }
    if {$end > $high} { lappend result [list $high $end] }
  }
  return $result
}

set free      [dict create]
set rows_free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y intervals} $free {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $interval 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
    } else {
      lappend merged $interval
    }
  }
  dict set rows_free $y $merged
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} { set merged [subtract $merged $x1 $x2] }
  }
  dict set free $y $merged
}
set row_ys [lsort -integer [dict keys $free]]

# Fences: a group lies wholly inside one, and then joins its group, or
# wholly outside
set fences {}
foreach region [$block getRegions] {
  if {![llength [$region getGroups]]} continue
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

# Places of a group's centre: for each band of rows, the x intervals in
# which the whole group fits on every row
proc band_places {first} {
  set rows [lrange $::row_ys $first [expr {$first + $::spare_rows - 1}]]
  if {[llength $rows] < $::spare_rows || [lindex $rows end] - [lindex $rows 0] != ($::spare_rows - 1) * $::row_height} {
    return {}
  }
  set y1 [lindex $rows 0]
  set y2 [expr {$y1 + $::group_height}]
  set places ""
  foreach y $rows {
    set intervals [dict get $::free $y]
    foreach fence $::fences {
      lassign $fence x1 fence_y1 x2 fence_y2
      if {$fence_y1 >= $y2 || $fence_y2 <= $y1} continue
      if {$fence_y1 <= $y1 && $fence_y2 >= $y2} {
        set intervals [subtract [subtract $intervals $x1 $x1] $x2 $x2]
      } else {
        set intervals [subtract $intervals $x1 $x2]
      }
    }
    set centres {}
    foreach interval $intervals {
      lassign $interval start end
      set west_low  [expr {$::core_x + $::site_width * int(ceil(($start - $::core_x) / double($::site_width)))}]
      set west_high [expr {$::core_x + $::site_width * int(floor(($end - $::group_width - $::core_x) / double($::site_width)))}]
      if {$west_high >= $west_low} {
        lappend centres [list [expr {$west_low + $::group_width / 2}] [expr {$west_high + $::group_width / 2}]]
      }
    }
    if {$places eq ""} {
      set places $centres
      continue
    }
    set common {}
    foreach a $places {
      foreach b $centres {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high >= $low} { lappend common [list $low $high] }
      }
    }
    set places $common
  }
  return $places
}

set core_x [[$block getCoreArea] xMin]
set bands [dict create]
for {set first 0} {$first < [llength $row_ys]} {incr first} {
  dict set bands $first [band_places $first]
}

# The free place nearest to a point: the band index and the centre
proc nearest_place {x y} {
  set best ""
  dict for {first places} $::bands {
    set centre_y [expr {[lindex $::row_ys $first] + $::group_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach place $places {
      lassign $place low high
      set west [expr {$::core_x + $::site_width * round(($x - $::group_width / 2 - $::core_x) / double($::site_width))}]
      set centre_x [expr {min(max($west + $::group_width / 2, $low), $high)}]
      set cost [expr {abs($centre_x - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $first $centre_x $centre_y] }
    }
  }
  if {$best eq ""} { error "spares: no free place for a group" }
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# Nearest group distance of every register, kept as groups are added
set reach [lrepeat [llength $registers] [expr {1 << 40}]]
set groups {}
proc add_group {x y} {
  lassign [nearest_place $x $y] first centre_x centre_y
  lappend ::groups [list $first $centre_x $centre_y]
  set moved [distance $x $y $centre_x $centre_y]

  # The group's rows are taken, with a site either side
  set x1 [expr {$centre_x - $::group_width / 2 - $::site_width}]
  set x2 [expr {$centre_x + $::group_width / 2 + $::site_width}]
  foreach y [lrange $::row_ys $first [expr {$first + $::spare_rows - 1}]] {
    dict set ::free $y [subtract [dict get $::free $y] $x1 $x2]
  }
  for {set band [expr {max(0, $first - $::spare_rows + 1)}]} {$band < $first + $::spare_rows} {incr band} {
    dict set ::bands $band [band_places $band]
  }

  set index 0
  foreach register $::registers {
    lassign $register name register_x register_y
    set distance [distance $register_x $register_y $centre_x $centre_y]
    if {$distance < [lindex $::reach $index]} { lset ::reach $index $distance }
    incr index
  }
  return $moved
}

# Grid with the fewest points whose every point of the core lies within the
# distance of a grid point: half the x pitch and half the y pitch together
set core  [$block getCoreArea]
set limit [um $spare_distance]
set best  ""
for {set across 1} {$across <= 100} {incr across} {
  for {set up 1} {$up <= 100} {incr up} {
    if {[$core dx] / $across / 2.0 + [$core dy] / $up / 2.0 > $limit} continue
    if {$best eq "" || $across * $up < [lindex $best 0] * [lindex $best 1]} { set best [list $across $up] }
    break
  }
}
lassign $best grid_columns grid_rows
set pitch_x [expr {[$core dx] / double($grid_columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
puts [format "spares: grid %d x %d at %.2f x %.2f um for a distance of %.1f um" \
        $grid_columns $grid_rows [microns $pitch_x] [microns $pitch_y] $spare_distance]

# Grid points that serve no register are left out
set moved 0
set empty 0
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set served 0
    foreach register $registers {
      if {[distance $x $y {*}[lrange $register 1 2]] <= $limit} {
        set served 1
        break
      }
    }
    if {!$served} {
      incr empty
      continue
    }
    if {[add_group $x $y] > [um 1.0]} { incr moved }
  }
}
set grid_groups [llength $groups]
puts "spares: $grid_groups grid groups, $moved moved out of keep-outs, $empty points without a register"

# Registers of a list still out of reach, farthest first. Of the free places
# within reach of that register, north and south of it, the group takes the
# one that serves the most registers still out of reach.
proc reach_registers {members limit span} {
  while 1 {
    set worst 0
    set farthest ""
    foreach index $members {
      if {[lindex $::reach $index] > $worst} {
        set worst    [lindex $::reach $index]
        set farthest $index
      }
    }
    if {$worst <= $limit} break
    lassign [lindex $::registers $farthest] name x y
    set waiting [lmap index $members {expr {[lindex $::reach $index] > $limit ? $index : [continue]}}]
    set best ""
    for {set shift -$span} {$shift <= $span} {set shift [expr {$shift + 1.0}]} {
      lassign [nearest_place $x [expr {$y + [um $shift]}]] first centre_x centre_y
      if {[distance $x $y $centre_x $centre_y] > $limit} continue
      set served 0
      foreach index $waiting {
        if {[distance $centre_x $centre_y {*}[lrange [lindex $::registers $index] 1 2]] <= $limit} { incr served }
      }
      if {$best eq "" || $served > [lindex $best 0]} { set best [list $served $centre_x $centre_y] }
    }
    if {$best ne ""} {
      add_group {*}[lrange $best 1 2]
      continue
    }

    # A register that placement put inside a channel, beyond reach of every
    # place outside it, takes a group in that channel beside it
    set inside ""
    foreach box $::channels {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside $box }
    }
    if {$inside eq ""} { error "spares: no free place within [microns $limit] um of $name" }
    open_channel $inside 1
    add_group $x $y
    open_channel $inside 0
    puts [format "spares: a group in the channel at %.2f um beside %s" [microns $x] $name]
  }
}

# Opens a channel's rows to groups, or closes them again
proc open_channel {box open} {
  lassign $box x1 y1 x2 y2
  foreach y $::row_ys {
    if {$y1 >= $y + $::row_height || $y2 <= $y} continue
    set intervals [dict get $::free $y]
    if {$open} {
      foreach interval [dict get $::rows_free $y] {
        lassign $interval start end
        if {$end > $x1 && $start < $x2} { lappend intervals [list [expr {max($start, $x1)}] [expr {min($end, $x2)}]] }
      }
      set intervals [lsort -integer -index 0 $intervals]
    } else {
      set intervals [subtract $intervals $x1 $x2]
    }
    dict set ::free $y $intervals
  }
  for {set band 0} {$band < [llength $::row_ys]} {incr band} {
    dict set ::bands $band [band_places $band]
  }
}

# Control units: a grid of half the pitch over the unit's registers. A point
# takes a group where a register of the unit within the unit's distance of
# it has no group that near yet.
set unit_limit [um $spare_unit_distance]
foreach unit $spare_units {
  set members {}
  set index 0
  foreach register $registers {
    if {[string match $unit.* [lindex $register 0]]} { lappend members $index }
    incr index
  }
  if {![llength $members]} { error "spares: no register of $unit" }
  set xs [lmap index $members {lindex $registers $index 1}]
  set ys [lmap index $members {lindex $registers $index 2}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x1) / ($pitch_x / 2))))}]
  set rows    [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $y1) / ($pitch_y / 2))))}]
  set step_x  [expr {([tcl::mathfunc::max {*}$xs] - $x1) / double($columns)}]
  set step_y  [expr {([tcl::mathfunc::max {*}$ys] - $y1) / double($rows)}]
  set before  [llength $groups]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x1 + ($column + 0.5) * $step_x}]
      set y [expr {$y1 + ($row + 0.5) * $step_y}]
      foreach index $members {
        if {[lindex $reach $index] > $unit_limit &&
            [distance $x $y {*}[lrange [lindex $registers $index] 1 2]] <= $unit_limit} {
          add_group $x $y
          break
        }
      }
    }
  }
  # Where legalization moves cells far, registers still out of reach of the
  # grid's groups take groups of their own, inside the distance by a margin
  if {[info exists spare_unit_margin]} {
    reach_registers $members [um [expr {$spare_unit_distance - $spare_unit_margin}]] $spare_unit_distance
  }
  set worst [tcl::mathfunc::max {*}[lmap index $members {lindex $reach $index}]]
  puts [format "spares: %-14s %5d registers, %2d groups added, worst distance %.2f um" \
          $unit [llength $members] [expr {[llength $groups] - $before}] [microns $worst]]
}

# Every register still out of reach, with the margin that legalization
# takes
set limit  [um [expr {$spare_distance - $spare_place_margin}]]
set before [llength $groups]
reach_registers [lsearch -all [lrepeat [llength $registers] 1] 1] $limit $spare_distance
puts "spares: [expr {[llength $groups] - $before}] groups added for registers out of reach"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set capacitance_before [sta::max_capacitance_violation_count]
set fanout_before      [sta::max_fanout_violation_count]

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

set number 0
set joined 0
foreach group $groups {
  lassign $group first centre_x centre_y
  set tag [format "%sg%03d" $spare_prefix [incr number]]

  set fence ""
  foreach candidate $fences {
    lassign $candidate x1 y1 x2 y2 region_group
    if {$centre_x > $x1 && $centre_x < $x2 && $centre_y > $y1 && $centre_y < $y2} { set fence $region_group }
  }

  # Cells from the west end of each row, on the site grid
  set west [expr {$centre_x - $group_width / 2}]
  set cells {}
  foreach y [lrange $row_ys $first [expr {$first + $spare_rows - 1}]] row_cells $stack {
    set orient [dict get $orients $y]
    set x $west
    foreach item $row_cells {
      lassign $item kind index name
      set inst [odb::dbInst_create $block $masters($name) ${tag}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$masters($name) getWidth]}]
      lappend cells $inst $kind
    }
  }

  # Ties, logic inputs and flop inputs, loads shared out over the tie cells
  set low_drivers {}
  set high_drivers {}
  foreach {inst kind} $cells {
    if {$kind eq "tielo"} { lappend low_drivers [$inst findITerm L] }
    if {$kind eq "tiehi"} { lappend high_drivers [$inst findITerm H] }
  }
  foreach drivers [list $low_drivers $high_drivers] suffix {lo hi} {
    set index 0
    foreach driver $drivers {
      set name [expr {[incr index] == 1 ? "${tag}_tie_$suffix" : "${tag}_tie_${suffix}_$index"}]
      $driver connect [odb::dbNet_create $block $name]
    }
  }
  set loads [dict create lo 0 hi 0]
  foreach {inst kind} $cells {
    if {$kind in {tielo tiehi}} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set suffix [expr {[$mterm getName] in $spare_high_pins ? "hi" : "lo"}]
      set drivers [expr {$suffix eq "hi" ? $high_drivers : $low_drivers}]
      set driver [lindex $drivers [expr {[dict get $loads $suffix] % [llength $drivers]}]]
      $iterm connect [$driver getNet]
      dict incr loads $suffix
    }

    # The tree builder stops on a flop that it may not touch, so the
    # flops stay free, unless the settings hold them; the clock tree stage
    # then frees them while it builds the tree.
    set name [[$inst getMaster] getName]
    if {![dict exists $sequential $name]} { dict set sequential $name [is_sequential $inst] }
    if {![dict get $sequential $name] || $spare_flops_held} { $inst setDoNotTouch 1 }
  }

  if {$fence ne ""} {
    foreach {inst kind} $cells { $fence addInst $inst }
    incr joined
  }
}
puts "spares: [dict get $loads lo] low and [dict get $loads hi] high tie loads a group,\
      $spare_tie_cells tie cells of each kind"
puts "spares: $joined groups in the east strip's fence joined its group"

# Tie loads within the Liberty limits
estimate_parasitics -placement
set broken [expr {[sta::max_capacitance_violation_count] - $capacitance_before +
                  [sta::max_fanout_violation_count] - $fanout_before}]
if {$broken > 0} {
  error "spares: the tie nets break $broken capacitance or fanout limits; raise spare_tie_cells"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set masters_placed [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr total
  if {[string match $spare_prefix* [$inst getName]]} { dict incr masters_placed $master }
}
set kinds [concat $spare_cells [list tielo $spare_tie_low $spare_tie_cells tiehi $spare_tie_high $spare_tie_cells]]
foreach {kind name count} $kinds {
  puts [format "spares: %-7s %-24s %2d a group %5d" $kind $name $count [dict get $masters_placed $name]]
}
set spares [tcl::mathop::+ {*}[dict values $masters_placed]]
puts [format "spares: %d groups, %d cells, %.2f %% of %d standard cells" \
        [llength $groups] $spares [expr {100.0 * $spares / $total}] $total]
set worst [tcl::mathfunc::max {*}$reach]
set register [lindex $registers [lsearch -exact $reach $worst]]
puts [format "spares: worst register distance %.2f um (%s), planned %.1f um, limit %.1f um" \
        [microns $worst] [lindex $register 0] [microns $limit] $spare_distance]

# Groups by centre, for the floorplan rule check
set handle [open $::env(FLOW_REPORTS)/spares.txt w]
puts $handle "groups [llength $groups]"
set number 0
foreach group $groups {
  lassign $group first centre_x centre_y
  puts $handle [format "%sg%03d %.3f %.3f" $spare_prefix [incr number] [microns $centre_x] [microns $centre_y]]
}
close $handle

save_stage

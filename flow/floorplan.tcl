# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, keep-outs, regions and pins
# ----------------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

# Flops and clock gates on the nets of a macro's pins, through at most two
# single-input cells (the inverter behind a QN output, a buffer)
proc macro_neighbours {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} continue
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
          if {[is_sequential $inst]} {
            dict set found [$inst getName] $inst
          } elseif {[llength [lsearch -all [lmap pin [$inst getITerms] {$pin isInputSignal}] 1]] == 1} {
            foreach pin [$inst getITerms] {
              if {[$pin getNet] ne $net && ([$pin isInputSignal] || [$pin isOutputSignal])} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set std_area      0.0
set register_area 0.0
set macro_area    0.0
set srams         {}
set pll           ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    if {[$master getName] eq $sram_master} { lappend srams $inst }
    if {[$master getName] eq $pll_master} { set pll $inst }
  } else {
    set std_area [expr {$std_area + [cell_area $inst]}]
    if {[is_sequential $inst]} { set register_area [expr {$register_area + [cell_area $inst]}] }
  }
}
if {$pll eq "" || [$pll getName] ne $pll_instance} {
  error "floorplan: no $pll_master instance named $pll_instance"
}

# Line-buffer and bank macros, by hierarchy
set line_buffer_macros {}
set bank_macros        [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[string match $line_buffer_match $name]} {
    lappend line_buffer_macros $inst
  } elseif {[string match $bank_match $name] && [llength [name_indexes $name]] >= 2} {
    dict set bank_macros [lindex [name_indexes $name] 0],[lindex [name_indexes $name] end] $inst
  } else {
    error "floorplan: SRAM $name belongs to neither the line buffer nor a bank"
  }
}
set line_buffer_macros [lmap item [lsort -integer -index 0 [lmap inst $line_buffer_macros {
  list [lindex [name_indexes [$inst getName]] end] $inst
}]] {lindex $item 1}]
set banks   [lsort -integer -unique [lmap key [dict keys $bank_macros] {lindex [split $key ,] 0}]]
set columns [lsort -integer -unique [lmap key [dict keys $bank_macros] {lindex [split $key ,] 1}]]
if {[llength $line_buffer_macros] != 4 || [llength $banks] * [llength $columns] != [dict size $bank_macros]} {
  error "floorplan: expected 4 line-buffer macros and a full bank array, found\
         [llength $line_buffer_macros] and [dict size $bank_macros] ([llength $banks] banks, [llength $columns] columns)"
}
puts "floorplan: $pll_instance, [llength $line_buffer_macros] line-buffer and [dict size $bank_macros] bank macros"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]

# Standard cells and macros over the core at the planned utilization, and
# the frozen core
set core_area    [expr {($std_area + $macro_area) / $core_utilization}]
set core_height  [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width   [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
puts [format "floorplan: derived core %.2f x %.2f um" $core_width $core_height]
lassign $core_frozen core_width core_height

# A derivative's die fills the slot that its SoC gives, and the core follows
# from the die by the edge, rounded down to sites and rows, then narrowed by
# whole sites until the die's area fits the slot's.
if {[info exists die_slot]} {
  lassign $die_slot slot_width slot_height
  set core_width  [expr {$site_width * floor(($slot_width - 2 * $core_margin) / $site_width + 1e-6)}]
  set core_height [expr {$row_height * floor(($slot_height - 2 * $core_margin) / $row_height + 1e-6)}]
  while {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) > $die_slot_area} {
    set core_width [expr {$core_width - $site_width}]
  }
  puts [format "floorplan: slot %.3f x %.3f um and %.1f um2, core %.3f x %.3f um from it" \
          $slot_width $slot_height $die_slot_area $core_width $core_height]
}
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]
set core_llx     $core_margin
set core_lly     $core_margin
set core_urx     [expr {$core_llx + $core_width}]
set core_ury     [expr {$core_lly + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f %%)" \
        $std_area $macro_area $core_width $core_height \
        [expr {100 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# Fixes an instance with the lower-left corner of its outline at x, y,
# whatever the orientation. The macros' pins lie on M4 at the track pitch
# from their own origin, so the router can reach them only once place_macro
# has moved the outline onto the track grid (by 12 to 30 nm here).
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# PLL in the south-west corner, its keep-out inside the core
set pll_master_obj [$pll getMaster]
set pll_width      [expr {[$pll_master_obj getWidth] / double($dbu)}]
set pll_height     [expr {[$pll_master_obj getHeight] / double($dbu)}]
set pll_x          [snap [expr {$core_llx + $pll_keepout}] $site_width]
set pll_y          [snap [expr {$core_lly + $pll_keepout}] $row_height]
place_fixed $pll $pll_x $pll_y R0

# place_macro aligns the PLL's M4 pins with their tracks. The reference
# clock pin lies on M5 on the south edge, so the PLL also moves east until
# that pin is centred on an M5 track.
set shift 0
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} continue
  set box    [$iterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track >= $centre} {
      set shift [expr {max($shift, $track - $centre)}]
      break
    }
  }
}
lassign [$pll getLocation] origin_x origin_y
$pll setPlacementStatus PLACED
$pll setLocation [expr {$origin_x + $shift}] $origin_y
$pll setPlacementStatus FIRM

set pll_x          [expr {[[$pll getBBox] xMin] / double($dbu)}]
set pll_y          [expr {[[$pll getBBox] yMin] / double($dbu)}]
set keepout [list [expr {$pll_x - $pll_keepout}] [expr {$pll_y - $pll_keepout}] \
                  [expr {$pll_x + $pll_width + $pll_keepout}] [expr {$pll_y + $pll_height + $pll_keepout}]]

# SRAM sizes
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# Line buffer: one column, mirrored so that the pins face east to the lanes
set line_buffer_x [snap [expr {max($core_llx + $line_buffer_x, [lindex $keepout 2] + $sram_halo)}] $site_width]
set line_buffer_gap [expr {$row_height * floor(min($line_buffer_gap, ($core_height - 4 * $sram_height) / 5) / $row_height)}]
set stack_height  [expr {4 * $sram_height + 3 * $line_buffer_gap}]
set stack_y       [snap [expr {($core_lly + $core_ury - $stack_height) / 2}] $row_height]
set index 0
foreach inst $line_buffer_macros {
  place_fixed $inst $line_buffer_x [expr {$stack_y + $index * ($sram_height + $line_buffer_gap)}] MY
  incr index
}

# Rows of the array spread evenly over the core height, up to the largest gap
set row_spare    [expr {$core_height - [llength $banks] * $sram_height}]
if {$row_spare < 0} {
  error "floorplan: the core is [format %.2f $core_height] um high, less than [llength $banks] bank rows"
}
set bank_row_gap [expr {$row_height * floor(min($bank_row_gap, $row_spare / ([llength $banks] + 1)) / $row_height)}]
set array_height [expr {[llength $banks] * $sram_height + ([llength $banks] - 1) * $bank_row_gap}]

# Channels of the bank array: each holds the registers, launch flops and
# clock gates beside the pins of the columns that face it
foreach column $columns {
  set held($column) 0.0
  foreach bank $banks {
    foreach inst [macro_neighbours [dict get $bank_macros $bank,$column]] {
      set held($column) [expr {$held($column) + $scan_flop_growth * [cell_area $inst]}]
    }
  }
}

# Columns pair back to back, two facing one channel: mirrored (pins east),
# channel, upright (pins west); an odd last column faces its own channel.
set channels {}
for {set index 0} {$index < [llength $columns]} {incr index 2} {
  set pair [lrange $columns $index [expr {$index + 1}]]
  set area [tcl::mathop::+ {*}[lmap column $pair {set held($column)}]]
  set width [expr {max($channel_min_width, $area / ($array_height * $channel_density)) + 2 * $sram_halo}]
  lappend channels [list $pair [snap [expr {$width + $site_width / 2}] $site_width] $area]
}

# East strip: a fence for the drain, the register slave and the fabric reset
# synchronizers with the logic that serves them alone, and a band west of it
# for the logic that also serves the rest of the core and for the fabric
# clock tree, which the fence keeps out
lassign [east_strip_cells] fenced border
set fence_cells 0.0
foreach inst $fenced {
  set growth [expr {[is_sequential $inst] ? $scan_flop_growth : 1.0}]
  set fence_cells [expr {$fence_cells + $growth * [cell_area $inst]}]
}
set border_cells [tcl::mathop::+ 0.0 {*}[lmap inst $border {cell_area $inst}]]
set east_cells   [expr {$fence_cells + $border_cells}]
set fence_width  [snap [expr {$fence_cells / ($core_height * $east_density)}] $site_width]
set band_width   [snap [expr {max($channel_min_width, $border_cells / ($core_height * $east_density))}] $site_width]
set east_width   [expr {max($east_min_width, $fence_width + $band_width) + $sram_halo}]
puts [format "floorplan: east strip %.1f um2 fenced, %.1f um2 border, fence %.2f um and band %.2f um wide" \
        $fence_cells $border_cells $fence_width $band_width]

set array_width [expr {[llength $columns] * $sram_width + [tcl::mathop::+ {*}[lmap channel $channels {lindex $channel 1}]]}]
set array_x     [snap [expr {$core_urx - $east_width - $array_width}] $site_width]
set array_y     [snap [expr {($core_lly + $core_ury - $array_height) / 2}] $row_height]

set x $array_x
set channel_boxes {}
foreach channel $channels {
  lassign $channel pair width area
  puts [format "floorplan: channel of columns %s, %.1f um2 held, %.2f um wide" $pair $area $width]
  set column [lindex $pair 0]
  foreach bank $banks {
    place_fixed [dict get $bank_macros $bank,$column] $x \
      [expr {$array_y + [lsearch $banks $bank] * ($sram_height + $bank_row_gap)}] MY
  }
  set x [expr {$x + $sram_width}]
  lappend channel_boxes [list $x $array_y [expr {$x + $width}] [expr {$array_y + $array_height}]]
  set x [expr {$x + $width}]
  if {[llength $pair] == 2} {
    set column [lindex $pair 1]
    foreach bank $banks {
      place_fixed [dict get $bank_macros $bank,$column] $x \
        [expr {$array_y + [lsearch $banks $bank] * ($sram_height + $bank_row_gap)}] R0
    }
    set x [expr {$x + $sram_width}]
  }
}
set array_urx $x

# The SRAM pins are 24 nm wide at the macro's edge, 48 nm from its M4 supply
# stripes. Unless the nearest M5 track lies 2 to 12 nm outside the pin edge,
# the router's first via of each pin breaks the spacing to those stripes
# (over a thousand faults along a column). The SRAMs move east by a fraction
# of a micron to put that track there. Back-to-back columns stay abutted
# where one shift serves both, and otherwise open a gap of one M5 pitch,
# since a few nanometres between their obstructions break the spacing rule.
set via_tracks   [[$block findTrackGrid [[$block getTech] findLayer $sram_via_layer]] getGridX]
set track_origin [lindex $via_tracks 0]
set track_pitch  [expr {[lindex $via_tracks 1] - $track_origin}]
lassign [lmap value $sram_via_window {um $value}] window_low window_high
set window_centre [expr {($window_low + $window_high) / 2}]

# Distance from the pin edge to the nearest track outside it, or -1 where
# that lies outside the window
proc track_room {edge shift} {
  lassign $edge position side
  set room [expr {($side * ($::track_origin - $position - $shift)) % $::track_pitch}]
  return [expr {$room >= $::window_low && $room <= $::window_high ? $room : -1}]
}

# Rows of SRAMs that abut, west to east
set chains   {}
set previous ""
foreach inst [lsort -command {apply {{a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {[$box_a yMin] != [$box_b yMin] ? [$box_a yMin] - [$box_b yMin] : [$box_a xMin] - [$box_b xMin]}
}}} $srams] {
  set box [$inst getBBox]
  if {$previous ne "" && [[$previous getBBox] xMax] == [$box xMin] && [[$previous getBBox] yMin] == [$box yMin]} {
    lset chains end [concat [lindex $chains end] $inst]
  } else {
    lappend chains [list $inst]
  }
  set previous $inst
}

# Shifts of each chain by dynamic programming: a broken abutment costs more
# than any distance from the window centre
foreach chain $chains {
  set states [dict create -1 [list 0 {}]]
  foreach inst $chain {
    set box [$inst getBBox]
    set pin [[lindex [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }] 0] getBBox]
    set edge [expr {[$pin xMax] == [$box xMax] ? [list [$box xMax] 1] : [list [$box xMin] -1]}]
    set next [dict create]
    dict for {last state} $states {
      lassign $state cost shifts
      for {set shift 0} {$shift < 3 * $track_pitch} {incr shift} {
        set room [track_room $edge $shift]
        if {$room < 0} continue
        if {$last < 0 || $shift == $last} {
          set added 0
        } elseif {$shift >= $last + $track_pitch} {
          set added 1000
        } else {
          continue
        }
        set total [expr {$cost + $added + abs($room - $window_centre)}]
        if {![dict exists $next $shift] || $total < [lindex [dict get $next $shift] 0]} {
          dict set next $shift [list $total [concat $shifts $shift]]
        }
      }
    }
    set states $next
  }
  set best [lindex [lsort -real -index 0 [dict values $states]] 0]
  foreach inst $chain shift [lindex $best 1] {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $shift}] $origin_y
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Removes the row sites under a box, keeping the parts on either side
proc cut_rows_under {box} {
  lassign [lmap value $box {um $value}] x1 y1 x2 y2
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2} continue
    if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set origin  [$row getOrigin]
    set row_x   [lindex $origin 0]
    set row_y   [lindex $origin 1]
    set sites   [$row getSiteCount]
    set left    [expr {($x1 - $row_x) / $step}]
    set right   [expr {($x2 - $row_x + $step - 1) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $step
    }
    if {$right < $sites} {
      odb::dbRow_create $::block ${name}_east $site [expr {$row_x + $right * $step}] $row_y $orient \
        HORIZONTAL [expr {$sites - $right}] $step
    }
  }
}

cut_rows_under $keepout
foreach inst $srams {
  set box [$inst getBBox]
  cut_rows_under [list [expr {[$box xMin] / double($dbu) - $sram_halo}] [expr {[$box yMin] / double($dbu) - $sram_halo}] \
                       [expr {[$box xMax] / double($dbu) + $sram_halo}] [expr {[$box yMax] / double($dbu) + $sram_halo}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------

lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
create_blockage -region $keepout

# The routing keep-out is a ring round the PLL on every signal layer. Each
# PLL signal pin keeps one opening on its own layer, straight out from its
# edge, so that only its own net can reach it.
set pll_box [$pll getBBox]
set ring [dict create \
  south [list $keep_x1 $keep_y1 $keep_x2 $pll_y] \
  north [list $keep_x1 [expr {$pll_y + $pll_height}] $keep_x2 $keep_y2] \
  west  [list $keep_x1 $pll_y $pll_x [expr {$pll_y + $pll_height}]] \
  east  [list [expr {$pll_x + $pll_width}] $pll_y $keep_x2 [expr {$pll_y + $pll_height}]]]
set openings [dict create]
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set x1 [expr {([$shape xMin] + [$pll_box xMin]) / double($dbu)}]
      set x2 [expr {([$shape xMax] + [$pll_box xMin]) / double($dbu)}]
      set y1 [expr {([$shape yMin] + [$pll_box yMin]) / double($dbu)}]
      set y2 [expr {([$shape yMax] + [$pll_box yMin]) / double($dbu)}]
      if {abs($y1 - $pll_y) < 0.001} {
        dict lappend openings $layer,south [list [expr {$x1 - $pll_pin_clearance}] [expr {$x2 + $pll_pin_clearance}]]
      } elseif {abs($y2 - $pll_y - $pll_height) < 0.001} {
        dict lappend openings $layer,north [list [expr {$x1 - $pll_pin_clearance}] [expr {$x2 + $pll_pin_clearance}]]
      } elseif {abs($x1 - $pll_x) < 0.001} {
        dict lappend openings $layer,west [list [expr {$y1 - $pll_pin_clearance}] [expr {$y2 + $pll_pin_clearance}]]
      } else {
        dict lappend openings $layer,east [list [expr {$y1 - $pll_pin_clearance}] [expr {$y2 + $pll_pin_clearance}]]
      }
    }
  }
}

foreach layer $pll_route_layers {
  dict for {side box} $ring {
    lassign $box x1 y1 x2 y2
    if {![dict exists $openings $layer,$side]} {
      create_obstruction -region $box -layer $layer
      continue
    }
    # Pieces of the strip between the openings, along the edge
    set along [expr {$side in {south north} ? "x" : "y"}]
    set start [expr {$along eq "x" ? $x1 : $y1}]
    foreach gap [lsort -real -index 0 [dict get $openings $layer,$side]] {
      lassign $gap gap_start gap_end
      if {$gap_start > $start} {
        create_obstruction -layer $layer -region [expr {$along eq "x" ? [list $start $y1 $gap_start $y2] : [list $x1 $start $x2 $gap_start]}]
      }
      set start [expr {max($start, $gap_end)}]
    }
    set end [expr {$along eq "x" ? $x2 : $y2}]
    if {$end > $start} {
      create_obstruction -layer $layer -region [expr {$along eq "x" ? [list $start $y1 $end $y2] : [list $x1 $start $x2 $end]}]
    }
  }
}

# ----------------------------------------------------------------------------
# Regions and density limits
# ----------------------------------------------------------------------------

# West strip: ISP receive, clock root and resets beside the PLL
set west_box  [list $core_llx $core_lly [expr {$line_buffer_x - $sram_halo}] $core_ury]
set lane_box  [list [expr {$line_buffer_x + $sram_width + $sram_halo}] $core_lly [expr {$array_x - $sram_halo}] $core_ury]
set east_box  [list [expr {$array_urx + $sram_halo}] $core_lly $core_urx $core_ury]

create_blockage -region $west_box -max_density $west_max_density
create_blockage -region $lane_box -max_density $lane_max_density
create_blockage -region $east_box -max_density $east_max_density
foreach box $channel_boxes {
  create_blockage -region $box -max_density $channel_max_density
}

# Fence of the east units along the east edge
set fence_box [list [expr {$core_urx - $fence_width}] $core_lly $core_urx $core_ury]
set fence [odb::dbRegion_create $block east_strip]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}[lmap value $fence_box {um $value}]
odb::dbGroup_create $fence east_strip

# Expected density of the lanes and the west strip: the cells after the scan
# swap that neither the channels nor the east strip hold
set held_total 0.0
foreach column $columns { set held_total [expr {$held_total + $held($column)}] }
set rest [expr {$std_area + ($scan_flop_growth - 1) * $register_area - $held_total - $east_cells}]
set rest_area 0.0
foreach box [list $west_box $lane_box] {
  lassign $box x1 y1 x2 y2
  set rest_area [expr {$rest_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set rest_area [expr {$rest_area - ($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
puts [format "floorplan: lanes and west strip %.0f um2 of cells in %.0f um2, %.0f %%, limit %d %%" \
        $rest $rest_area [expr {100 * $rest / $rest_area}] $lane_max_density]
if {100 * $rest / $rest_area > $lane_max_density} {
  puts "floorplan: the lanes need more room than their density limit leaves"
}

source flow/pins.tcl

# Fenced cells, once the ports that tie logic to the east edge are placed
east_strip_join

# Figures that the floorplan rule check holds the layout to
set figures [open $::env(FLOW_REPORTS)/floorplan.txt w]
foreach name {std_area macro_area core_width core_height bank_row_gap line_buffer_gap} {
  puts $figures [format "%-16s %.4f" $name [set $name]]
}
puts $figures "lane_box         $lane_box"
puts $figures "west_box         $west_box"
puts $figures "east_box         $east_box"
puts $figures "fence_box        $fence_box"
puts $figures "channel_boxes    $channel_boxes"
close $figures

save_stage

# ----------------------------------------------------------------------------
# pins_in_order.tcl    Signal pins in an earlier layout's order on a new outline
# ----------------------------------------------------------------------------

# Each pin keeps its edge, layer, shape and place in the order along that
# edge. Its group's stretch of the source edge is mapped onto the same
# group's stretch of the new edge, found by the rules of pins.tcl, and the
# spacing shrinks with it, down to the smallest spacing of the source edge.

# ----------------------------------------------------------------------------
# Source pins
# ----------------------------------------------------------------------------

set handle [open $::env(FLOW_PIN_SOURCE)]
set source_pins {}
set def_units 0
set inside    0
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> source_x1 source_y1 source_x2 source_y2]} continue
  if {[regexp {^PINS } $line]} { set inside 1; continue }
  if {!$inside} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET .* USE (\S+)} $line -> name use]} continue
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} continue
  if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y] || $use ne "SIGNAL"} continue
  lappend source_pins [list $name $layer $x1 $y1 $x2 $y2 $status $x $y]
}
close $handle
if {$def_units == 0 || ![info exists source_x2]} { error "pins: $::env(FLOW_PIN_SOURCE) has no units or die area" }

# Source figures in microns
set scale         [expr {1.0 / $def_units}]
set source_width  [expr {($source_x2 - $source_x1) * $scale}]
set source_height [expr {($source_y2 - $source_y1) * $scale}]

# ----------------------------------------------------------------------------
# Groups and their stretches of edge
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pll        [$block findInst $pll_instance]
set pll_box    [$pll getBBox]
set keep_x2    [expr {[$pll_box xMax] / double($dbu) + $pll_keepout}]
set keep_y2    [expr {[$pll_box yMax] / double($dbu) + $pll_keepout}]

# Reference clock below the PLL's reference pin, and the forwarded clock
# just above the keep-out, as pins.tcl places them. The PLL sits at the
# same place from the south-west corner on every outline.
set ref_pin    [$pll findITerm ref_clk]
set ref_shape  [lindex [[lindex [[$ref_pin getMTerm] getMPins] 0] getGeometry] 0]
set ref_x      [expr {([$pll_box xMin] + ([$ref_shape xMin] + [$ref_shape xMax]) / 2) / double($dbu)}]
set isp_clk_y  [expr {$keep_y2 + 1.0}]

# Group: edge, port patterns, stretch on the source edge, stretch on the new
# edge, in microns along the edge
proc stretches {width height} {
  set middle [expr {$height / 2}]
  return [list \
    isp_clock west  {isp_clk_o}                               [list $::isp_clk_y $::isp_clk_y] \
    isp       west  {s_axis_*}                                [list [expr {$middle - $::isp_pin_span / 2}] \
                                                                    [expr {$middle + $::isp_pin_span / 2}]] \
    fabric    east  {m_axi_* ahb_* irq clk_fabric fabric_rst_n} [list $::pin_corner_avoid \
                                                                    [expr {$height - $::pin_corner_avoid}]] \
    reference south {clk_ref}                                 [list $::ref_x $::ref_x] \
    test      south {rst_n scan_*}                            [list [expr {$::keep_x2 + 1.0}] [expr {$width / 2}]]]
}
set old_stretches [dict create]
foreach {group edge patterns stretch} [stretches $source_width $source_height] {
  dict set old_stretches $group $stretch
}
set new_stretches [stretches $die_width $die_height]

proc group_of {name} {
  foreach {group edge patterns stretch} $::new_stretches {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return [list $group $edge] }
    }
  }
  error "pins: port $name belongs to no group of pins"
}

proc edge_of_source {x1 y1 x2 y2 x y} {
  if {$x + $x1 == $::source_x1} { return west }
  if {$x + $x2 == $::source_x2} { return east }
  if {$y + $y1 == $::source_y1} { return south }
  if {$y + $y2 == $::source_y2} { return north }
  return none
}

# ----------------------------------------------------------------------------
# New places along each edge
# ----------------------------------------------------------------------------

set members [dict create]
foreach pin $source_pins {
  lassign $pin name layer x1 y1 x2 y2 status x y
  lassign [group_of $name] group edge
  set found [edge_of_source $x1 $y1 $x2 $y2 $x $y]
  if {$found ne $edge} { error "pins: $name lies on the $found edge of the source, its group on the $edge edge" }
  set along [expr {$edge in {west east} ? $y * $scale : $x * $scale}]
  dict lappend members $group [list $along $pin]
}

set placed 0
foreach {group edge patterns new_stretch} $new_stretches {
  if {![dict exists $members $group]} continue
  lassign [dict get $old_stretches $group] old_low old_high
  lassign $new_stretch new_low new_high
  set pins [lsort -real -index 0 [dict get $members $group]]

  # Track grid of the group's layer across the edge, and the source's
  # smallest spacing between neighbours
  set layer  [[ord::get_db_tech] findLayer [lindex $pins 0 1 1]]
  set grid   [$block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set gap    $pitch
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set spacing [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
    if {$index == 1 || $spacing < $gap} { set gap $spacing }
  }
  set gap [expr {$pitch * max(1, round($gap / $pitch))}]

  # Map, snap to a track, then spread forward and back to the spacing
  set places {}
  foreach item $pins {
    set along [lindex $item 0]
    set ratio [expr {$old_high > $old_low ? ($along - $old_low) / ($old_high - $old_low) : 0.0}]
    set place [expr {$new_low + $ratio * ($new_high - $new_low)}]
    lappend places [expr {$origin + $pitch * round(($place - $origin) / $pitch)}]
  }
  for {set index 1} {$index < [llength $places]} {incr index} {
    set low [expr {[lindex $places [expr {$index - 1}]] + $gap}]
    if {[lindex $places $index] < $low - 1e-6} { lset places $index $low }
  }
  for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set high [expr {$index == [llength $places] - 1 ? $new_high + $pitch / 2 : [lindex $places [expr {$index + 1}]] - $gap}]
    if {[lindex $places $index] > $high + 1e-6} {
      lset places $index [expr {$origin + $pitch * floor(($high - $origin) / $pitch + 1e-6)}]
    }
  }
  if {[llength $places] > 1 && [lindex $places 0] < $new_low - $pitch / 2 - 1e-6} {
    error [format "pins: %d pins of group %s do not fit %.2f to %.2f um at %.3f um" \
             [llength $places] $group $new_low $new_high $gap]
  }

  # Pins at their new places, with the source's shape and status
  foreach item $pins place $places {
    lassign [lindex $item 1] name layer_name x1 y1 x2 y2 status x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $::env(FLOW_PIN_SOURCE) is no port of the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    switch $edge {
      west  { set centre_x [expr {$x * $scale}];                                 set centre_y $place }
      east  { set centre_x [expr {$die_width - ($source_x2 - $x) * $scale}];     set centre_y $place }
      south { set centre_x $place; set centre_y [expr {$y * $scale}] }
      north { set centre_x $place; set centre_y [expr {$die_height - ($source_y2 - $y) * $scale}] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[um $centre_x] + round($x1 * $scale * $dbu)}] [expr {[um $centre_y] + round($y1 * $scale * $dbu)}] \
      [expr {[um $centre_x] + round($x2 * $scale * $dbu)}] [expr {[um $centre_y] + round($y2 * $scale * $dbu)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr placed
  }
  puts [format "pins: %-9s %3d pins on the %-5s edge, %.2f to %.2f um, spacing at least %.3f um" \
          $group [llength $pins] $edge [lindex $places 0] [lindex $places end] $gap]
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { error "pins: $placed pins placed in the order of $::env(FLOW_PIN_SOURCE) for $ports ports" }
puts "pins: $placed pins in the order of $::env(FLOW_PIN_SOURCE)"

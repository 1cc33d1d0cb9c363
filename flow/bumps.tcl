# ----------------------------------------------------------------------------
# bumps.tcl    Feed points of the supplies under the bump pads
# ----------------------------------------------------------------------------

# Core bumps stand on a checkerboard of half the rail pitch: VDD where both
# indexes are even, VSS where both are odd, so each rail repeats every
# bump_pitch. The PLL pair has two bumps of its own over the PLL. Each bump
# feeds its net at points along every M9 strap of that net under its pad.

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half       [expr {$bump_pitch / 2}]
set columns    [expr {int($die_width / $half)}]
set rows       [expr {int($die_height / $half)}]
set origin_x   [expr {($die_width - ($columns - 1) * $half) / 2}]
set origin_y   [expr {($die_height - ($rows - 1) * $half) / 2}]

set pads {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    lappend pads [list $net [expr {$origin_x + $column * $half}] [expr {$origin_y + $row * $half}] $bump_pad]
  }
}

set pll     [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set pll_cy  [expr {([$pll_box yMin] + [$pll_box yMax]) / 2.0 / $dbu}]
set quarter [expr {[$pll_box dx] / 4.0 / $dbu}]
set pll_cx  [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]
lappend pads [list VDDPLL [expr {$pll_cx - $quarter}] $pll_cy $pll_bump_pad]
lappend pads [list VSSPLL [expr {$pll_cx + $quarter}] $pll_cy $pll_bump_pad]

# Points on the M9 straps under each pad
set points [dict create]
foreach pad $pads {
  lassign $pad name x y size
  set net [$block findNet $name]
  set x1 [um [expr {$x - $size / 2}]]
  set x2 [um [expr {$x + $size / 2}]]
  set y1 [um [expr {$y - $size / 2}]]
  set y2 [um [expr {$y + $size / 2}]]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$cx < $x1 || $cx > $x2} continue
      set low  [expr {max($y1, [$wire yMin])}]
      set high [expr {min($y2, [$wire yMax])}]
      for {set at $low} {$at <= $high} {incr at [um $bump_point_step]} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} [expr {$cx / double($dbu)}] [expr {$at / double($dbu)}]]
      }
    }
  }
}

# Sign-off settings and a sources file for the drop analysis of the flow
set handle [open $::env(FLOW_REPORTS)/power_sources.toml w]
puts $handle "\[power\]"
foreach name {VDD VSS VDDPLL VSSPLL} {
  if {![dict exists $points $name]} { error "bumps: no M9 strap of $name lies under its pads" }
  puts $handle "sources.$name = \[[join [dict get $points $name] {, }]\]"
  puts "bumps: $name fed at [llength [dict get $points $name]] points"
}
close $handle

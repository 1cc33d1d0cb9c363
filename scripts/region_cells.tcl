# ----------------------------------------------------------------------------
# region_cells.tcl    Standard-cell area by unit and floorplan region
# ----------------------------------------------------------------------------

source flow/load.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Region boxes as the floorplan stage wrote them
set figures [dict create]
set handle [open $::env(FLOW_REPORTS)/floorplan.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> name value]} { dict set figures $name $value }
}
close $handle

# Fence first, since it lies inside the east box
set regions [list fence [dict get $figures fence_box] east [dict get $figures east_box] \
                  west [dict get $figures west_box] lanes [dict get $figures lane_box]]
set index 0
foreach box [dict get $figures channel_boxes] {
  lappend regions channel$index $box
  incr index
}

# Units by instance name; the first match counts
set units {
  isp_rx       {u_isp_rx.*}
  line_buffer  {u_line_buffer.*}
  warp_lane    {g_lane*}
  bank_xbar    {u_bank_xbar.*}
  out_bank     {g_bank*}
  tile_ctrl    {u_tile_ctrl.*}
  tile_drain   {u_tile_drain.*}
  ahb_regs     {u_ahb_regs.*}
  settings_rx  {u_settings_rx.* u_*_handoff.*}
  clk_rst      {u_clk_rst.* u_pll_ctrl.*}
  spares       {spare_*}
}

proc unit_of {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return other
}

proc region_of {x y} {
  foreach {region box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $region }
  }
  return gaps
}

# Fill and taps count as neither unit nor region
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set region [region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set cell [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set key "[unit_of [$inst getName]],$region"
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell}]
}

# Table: one line a unit, one column a region, in um2
set names [concat [dict keys $regions] gaps]
puts [format "region_cells: %-12s %s %9s" unit [join [lmap name $names {format %9s $name}] ""] total]
set column_total [dict create]
foreach unit [concat [dict keys $units] other] {
  set line {}
  set total 0.0
  foreach name $names {
    set value [expr {[dict exists $area $unit,$name] ? [dict get $area $unit,$name] : 0.0}]
    append line [format %9.1f $value]
    set total [expr {$total + $value}]
    dict set column_total $name [expr {([dict exists $column_total $name] ? [dict get $column_total $name] : 0.0) + $value}]
  }
  puts [format "region_cells: %-12s %s %9.1f" $unit $line $total]
}
puts [format "region_cells: %-12s %s" total [join [lmap name $names {format %9.1f [dict get $column_total $name]}] ""]]

# Row area of each region, for its density
proc row_area {box} {
  lassign [lmap value $box {um $value}] x1 y1 x2 y2
  set rows 0.0
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], $x2) - max([$rbox xMin], $x1)}]
    set dy [expr {min([$rbox yMax], $y2) - max([$rbox yMin], $y1)}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  return [expr {$rows / ($::dbu * $::dbu)}]
}
set fence_rows [row_area [dict get $figures fence_box]]
foreach {region box} $regions {
  set rows [row_area $box]
  if {$region eq "east"} { set rows [expr {$rows - $fence_rows}] }
  lassign $box x1 y1 x2 y2
  puts [format "region_cells: %-10s %7.2f x %7.2f um, rows %8.1f um2, cells %8.1f um2, %5.1f %%" $region \
          [expr {$x2 - $x1}] [expr {$y2 - $y1}] $rows [dict get $column_total $region] \
          [expr {$rows > 0 ? 100 * [dict get $column_total $region] / $rows : 0}]]
}

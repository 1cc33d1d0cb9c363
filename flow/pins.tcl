# ----------------------------------------------------------------------------
# pins.tcl    Ports by edge, placed against the floorplan
# ----------------------------------------------------------------------------

# A grade that drops into the place of an earlier layout takes every signal
# pin from that layout's DEF, so that its pins and their order stay as they
# were. The supply pins come from the grid, which is the same. A derivative
# on a new outline takes only the order (pins_in_order.tcl).
if {[info exists ::env(FLOW_PIN_SOURCE)] && $::env(FLOW_PIN_SOURCE) ne "" && $pin_source_mode eq "order"} {
  source flow/pins_in_order.tcl
  return
}
if {[info exists ::env(FLOW_PIN_SOURCE)] && $::env(FLOW_PIN_SOURCE) ne ""} {
  set handle [open $::env(FLOW_PIN_SOURCE)]
  set def_units 0
  set inside    0
  set copied    0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^PINS } $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET .* USE (\S+)} $line -> name use]} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} continue
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y] || $use ne "SIGNAL"} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $::env(FLOW_PIN_SOURCE) is no port of the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin  [odb::dbBPin_create $bterm]
    set scale [expr {double($dbu) / $def_units}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  close $handle
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$copied != $ports} { error "pins: $copied pins copied from $::env(FLOW_PIN_SOURCE) for $ports ports" }
  puts "pins: $copied pins copied from $::env(FLOW_PIN_SOURCE)"
  return
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set die       [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set middle    [expr {[$die yMax] / double($dbu) / 2}]
set pll       [$block findInst $pll_instance]
set pll_box   [$pll getBBox]
set keep_x2   [expr {[$pll_box xMax] / double($dbu) + $pll_keepout}]
set keep_y2   [expr {[$pll_box yMax] / double($dbu) + $pll_keepout}]

# Reference clock straight below the PLL's reference pin
set ref_pin   [$pll findITerm ref_clk]
set ref_shape [lindex [[lindex [[$ref_pin getMTerm] getMPins] 0] getGeometry] 0]
set ref_x     [expr {([$pll_box xMin] + ([$ref_shape xMin] + [$ref_shape xMax]) / 2) / double($dbu)}]
place_pin -pin_name clk_ref -layer [[$ref_shape getTechLayer] getName] -location [list $ref_x 0] -force_to_die_boundary

# Forwarded clock on the west edge just above the keep-out
place_pin -pin_name isp_clk_o -layer $pin_hor_layer -location [list 0 [expr {$keep_y2 + 1.0}]] -force_to_die_boundary

# ISP stream in the middle of the west edge
set_io_pin_constraint -region left:[expr {$middle - $isp_pin_span / 2}]-[expr {$middle + $isp_pin_span / 2}] \
  -pin_names [port_names {s_axis_*}]

# AXI, AHB, interrupt and the fabric clock and reset on the east edge
set_io_pin_constraint -region right:* -pin_names [port_names {m_axi_* ahb_* irq clk_fabric fabric_rst_n}]

# Reset and test on the south edge, east of the keep-out
set_io_pin_constraint -region bottom:[expr {$keep_x2 + 1.0}]-[expr {$die_width / 2}] \
  -pin_names [port_names {rst_n scan_*}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_avoid

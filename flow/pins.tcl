# ----------------------------------------------------------------------------
# pins.tcl    Ports by edge, placed against the floorplan
# ----------------------------------------------------------------------------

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

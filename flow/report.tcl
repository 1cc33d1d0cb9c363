# ----------------------------------------------------------------------------
# report.tcl    Timing, clock and area figures of a flow stage
# ----------------------------------------------------------------------------

# Worst slack and total negative slack in each scene, one line a side
proc report_flow_timing {stage} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    foreach side {max min} name {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s: %-10s %-5s worst %8.1f ps  tns %10.1f ps" $stage $corner $name $worst $total]
    }
  }
  lassign [slew_load_violations] slews loads
  puts [format "%s: %d slew and %d capacitance violations" $stage $slews $loads]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap slew}
  report_checks -path_delay min -fields {fanout cap slew}
}

# Slew and load misses over both modes, the scan enable's tree included
proc slew_load_violations {} {
  scan_enable_free 1
  set modes [expr {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne "" ? {func shift} : {}}]
  set slews 0
  set loads 0
  foreach mode [expr {[llength $modes] ? $modes : {current}}] {
    if {$mode ne "current"} { set_mode $mode }
    report_check_types -max_slew -max_capacitance -violators
    incr slews [sta::max_slew_violation_count]
    incr loads [sta::max_capacitance_violation_count]
  }
  if {[llength $modes]} { set_mode func }
  scan_enable_free 0
  return [list $slews $loads]
}

# Latency at register clock pins and skew of each clock
proc report_flow_clocks {stage} {
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
  set corners [lsearch -all -inline -not -glob [lmap scene [sta::scenes] {$scene name}] shift_*]
  foreach clock {clk_core clk_fabric clk_ref} {
    foreach corner $corners {
      puts [format "%s: %-10s %-5s mean arrival %6.1f ps" $stage $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
}

# Cell count and area without fill and taps, and the threshold flavours
proc report_flow_area {stage} {
  report_design_area
  set count 0
  set area 0
  set flavours [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "%s: %d cells, %.0f um2 with macros" $stage $count [expr {$area / double($::dbu * $::dbu)}]]
  set counted [tcl::mathop::+ {*}[dict values $flavours]]
  dict for {flavour number} $flavours {
    puts [format "%s: %-2s %6d cells %5.1f %%" $stage $flavour $number [expr {100.0 * $number / $counted}]]
  }
}

# Registers of each unit in the east strip's fence, in the rest of the strip
# west of it, and outside the strip
proc report_east_strip {stage} {
  set handle [open $::env(FLOW_REPORTS)/floorplan.txt]
  set figures [read $handle]
  close $handle
  regexp -line {^east_box\s+(.*)$} $figures -> strip
  set fence {0 0 0 0}
  regexp -line {^fence_box\s+(.*)$} $figures -> fence
  lassign [lmap value $strip {um $value}] strip_x1 strip_y1 strip_x2 strip_y2
  lassign [lmap value $fence {um $value}] fence_x1 fence_y1 fence_x2 fence_y2
  set sequential [dict create]
  set counts [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $sequential $name]} { dict set sequential $name [is_sequential $inst] }
    if {![dict get $sequential $name] || [string match spare_* [$inst getName]]} continue
    regexp {^[A-Za-z0-9_]+} [$inst getName] unit
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $fence_x1 && $x <= $fence_x2 && $y >= $fence_y1 && $y <= $fence_y2} {
      set place 0
    } elseif {$x >= $strip_x1 && $x <= $strip_x2 && $y >= $strip_y1 && $y <= $strip_y2} {
      set place 1
    } else {
      set place 2
    }
    if {![dict exists $counts $unit]} { dict set counts $unit {0 0 0} }
    dict set counts $unit [lreplace [dict get $counts $unit] $place $place [expr {[lindex [dict get $counts $unit] $place] + 1}]]
  }
  puts [format "%s: %-18s %8s %8s %8s" $stage "east strip, unit" fence band outside]
  foreach unit [lsort [dict keys $counts]] {
    puts [format "%s: %-18s %8d %8d %8d" $stage $unit {*}[dict get $counts $unit]]
  }
}

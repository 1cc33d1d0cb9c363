# ----------------------------------------------------------------------------
# check_power.tcl    Idle standard-cell power against full load
# ----------------------------------------------------------------------------

source flow/settings.tcl

set folder [file normalize $::env(POWER_DIR)]
set scope  [split $::env(POWER_SCOPE) .]
set limit  $::env(IDLE_LIMIT_PCT)

proc fail {text} {
  puts "check_power: FAIL $text"
  puts "CHECK FAIL"
  exit 1
}

proc read_text {file} {
  if {![file exists $file]} { fail "missing $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc figure {text name file} {
  if {![regexp -line "^FIGURE $name (\\d+)\$" $text -> value]} { fail "no figure $name in $file" }
  return $value
}

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN_DB)
read_sdc $::env(FLOW_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

set macros [get_cells -quiet -filter "ref_name == $sram_master || ref_name == $pll_master" *]
if {[llength $macros] == 0} { fail "no $sram_master or $pll_master instances" }

set core_period [expr {[get_property [get_clocks clk_core] period] * [sta::unit_scale time]}]
set clock_net   [get_full_name [get_nets -of_objects [get_pins $pll_instance/clk_out]]]
set lock_net    [get_full_name [get_nets -of_objects [get_pins $pll_instance/lock]]]

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Each test ran whole on the netlist, which gives its window, then again cut
# 50 ps behind the window's end with activity from the window's start. Both
# runs print the same stream line, and the cut run must end where the window
# does.
proc window {test} {
  global folder
  set whole_file [file join $folder ${test}_run.log]
  set cut_file   [file join $folder ${test}_window.log]
  set whole      [read_text $whole_file]
  set cut        [read_text $cut_file]

  set pattern {^power_window: (ended|cut) at ([0-9.]+) ns, (stream (\d+) ps to (\d+) ps, (\d+) beats, (\d+) ready drops)$}
  if {![regexp -line $pattern $whole -> how - stream stream_start stream_end beats drops]} {
    fail "no stream line in $whole_file"
  }
  if {![regexp -line $pattern $cut -> how cut_ns cut_stream]} { fail "no stream line in $cut_file" }
  if {$how ne "cut"} { fail "$test run not cut at the window's end" }
  if {$cut_stream ne $stream} { fail "$test runs differ: '$stream' and '$cut_stream'" }

  if {$test eq "idle"} {
    set start [expr {1000 * [figure $whole idle_start_ns $whole_file]}]
    set end   [expr {1000 * [figure $whole idle_end_ns $whole_file]}]
  } else {
    set start $stream_start
    set end   $stream_end
    if {$start / 1000 != [figure $whole load_start_ns $whole_file] || $end / 1000 != [figure $whole load_end_ns $whole_file]} {
      fail "stream from $start ps to $end ps does not match the load figures"
    }
    if {$drops != 0} { fail "the input stalled on $drops cycles of the load" }
  }
  if {abs(round($cut_ns * 1000) - ($end + 50)) > 1} { fail "$test run cut at $cut_ns ns, window ends at $end ps" }

  # The bench's verdict on the netlist is recorded, not judged here
  if {![regexp -line {^summary: .*$} $whole summary]} { fail "$test run did not finish" }
  set verdict "no bench verdict"
  regexp -line {^BENCH (PASS|FAIL)$} $whole verdict
  puts "check_power: $test window $start ps to $end ps, whole run: $summary, $verdict"
  return [list $start [expr {$end + 50}]]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The simulator lists the activity of each net of the design's instance, and
# the reader of the timer takes pins only, so every pin of a net gets the
# net's activity.
proc annotate {file window} {
  global scope
  set channel [open $file]
  set level   0
  set inside  0
  set density [dict create]
  set duty    [dict create]
  set unknown 0.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns|us)\)$} $line -> count unit]} {
      set timescale [expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
      continue
    }
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue

    if {!$inside} {
      if {[regexp {^\(INSTANCE (\S+)$} $line -> name] && $level < [llength $scope] && $name eq [lindex $scope $level]} {
        incr level
      } elseif {$line eq "(NET" && $level == [llength $scope]} {
        set inside 1
      }
    } elseif {$line eq ")"} {
      break
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high x toggles]} {
      set name [string map {\\ {}} $name]
      dict set density $name [expr {double($toggles) / ($duration * $timescale)}]
      dict set duty $name [expr {double($high) / $duration}]
      set unknown [expr {$unknown + $x}]
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  close $channel
  if {![info exists timescale] || ![info exists duration]} { fail "no timescale or duration in $file" }
  if {!$inside || [dict size $density] == 0} { fail "no nets of [join $scope .] in $file" }

  set length [expr {$duration * $timescale * 1e12}]
  if {abs($length - ([lindex $window 1] - [lindex $window 0])) > 1} {
    fail "$file covers $length ps, the window [expr {[lindex $window 1] - [lindex $window 0]}] ps"
  }

  # Densities are given to the timer in its own time unit
  set unit [sta::unit_scale time]
  set pins 0
  dict for {name value} $density {
    set net [get_nets -quiet $name]
    if {$net eq ""} { fail "net $name of $file not in the design" }
    set net_pins [get_pins -quiet -of_objects $net]
    if {$net_pins eq ""} continue
    incr pins [llength $net_pins]
    set_power_activity -pins $net_pins -density [expr {$value * $unit}] -duty [dict get $duty $name]
  }

  # The PLL must run locked at the core period through the window
  set edges [expr {[dict get $density $::clock_net] * $::core_period}]
  if {abs($edges - 2.0) > 0.02} { fail [format "%s: %.3f core clock edges a period" $file $edges] }
  if {[dict get $duty $::lock_net] < 1.0} { fail "$file: PLL lock low in the window" }

  # Where the timer keeps its own activity, that must be the simulated one
  set origins [dict create]
  foreach pin [get_pins *] {
    lassign [get_property $pin activity] value high origin
    dict incr origins $origin
    if {$origin ne "clock"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {abs($value - [dict get $density $net]) > 0.01 * $value} {
      fail "[get_full_name $pin] taken at its clock's rate, simulated at [dict get $density $net] per second"
    }
  }
  puts [format "check_power: %s: %d nets, %d pins, activity %s, unknown for %.1f %% of net time" \
          [file tail $file] [dict size $density] $pins $origins [expr {100.0 * $unknown / ($duration * [dict size $density])}]]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Watts of each group of the design, and of the macros together
proc window_power {test} {
  global folder macros
  report_power -digits 4 > [file join $folder ${test}_power.rpt]
  report_power -digits 4 -format json > [file join $folder ${test}_power.json]
  report_power -instances $macros -digits 4 -format json > [file join $folder ${test}_macros.json]

  set text [read_text [file join $folder ${test}_power.json]]
  foreach group {Sequential Combinational Clock Macro Total} {
    set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text -> value]} {
      fail "no $group power in ${test}_power.json"
    }
    dict set power $group $value
  }

  set text  [read_text [file join $folder ${test}_macros.json]]
  set totals [regexp -all -inline {"total":\s*([-+0-9.eE]+)} $text]
  if {[llength $totals] != 2 * [llength $macros]} { fail "macro power of ${test}_macros.json incomplete" }
  set sum 0.0
  foreach {- value} $totals {
    set sum [expr {$sum + $value}]
  }
  dict set power macros $sum
  dict set power cells [expr {[dict get $power Total] - $sum}]
  return $power
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Units by the name prefixes of the netlist. The tree builder's buffers and
# the root gates form the clock tree, and other named cells count as other.
set unit_patterns {
  u_tile_drain  {u_tile_drain.*}
  u_ahb_regs    {u_ahb_regs.*}
  u_isp_rx      {u_isp_rx.*}
  u_settings_rx {u_settings_rx.*}
  u_tile_ctrl   {u_tile_ctrl.*}
  u_bank_xbar   {u_bank_xbar.*}
  u_line_buffer {u_line_buffer.*}
  u_lane        {g_lane*}
  u_out_bank    {g_bank*}
}
set clock_patterns [concat {clkbuf_*} $root_gate_match $fabric_gate_match]

proc named_unit {name} {
  foreach pattern $::clock_patterns {
    if {[string match $pattern $name]} { return "clock tree" }
  }
  dict for {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return other
}

# A cell that synthesis or repair left unnamed (no hierarchy in its name)
# counts to the unit of the first named cell that it feeds.
proc fed_unit {cell} {
  global unit_of
  set name [get_full_name $cell]
  if {[dict exists $unit_of $name]} { return [dict get $unit_of $name] }
  dict set unit_of $name other

  set unit other
  set pins [$cell pin_iterator]
  while {$unit eq "other" && [$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    set loads [$pin connected_pin_iterator]
    while {$unit eq "other" && [$loads has_next]} {
      set load [$loads next]
      if {[$load is_load] && ![$load is_top_level_port]} {
        set unit [fed_unit [$load instance]]
      }
    }
    $loads finish
  }
  $pins finish
  dict set unit_of $name $unit
  return $unit
}

set macro_names [lmap macro $macros {get_full_name $macro}]
set unit_of     [dict create]
set cells       {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {$name in $macro_names} continue
  lappend cells $cell
  if {[string first . $name] >= 0 || [string match clkbuf_* $name]} {
    dict set unit_of $name [named_unit $name]
  }
}
interp recursionlimit {} 20000
set units [concat [dict keys $unit_patterns] {{clock tree} other}]
set cell_units [lmap cell $cells {fed_unit $cell}]
foreach unit $units {
  set count [llength [lsearch -all -exact $cell_units $unit]]
  if {$count == 0} { fail "no cells of $unit" }
  puts [format "check_power: %-13s %6d cells" $unit $count]
}

# Watts of each unit's standard cells under the activity now annotated
proc unit_power {} {
  set power [dict create]
  foreach unit $::units {
    dict set power $unit 0.0
  }
  foreach cell $::cells unit $::cell_units {
    set total [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set power $unit [expr {[dict get $power $unit] + $total}]
  }
  return $power
}

# ----------------------------------------------------------------------------
# Power of the windows
# ----------------------------------------------------------------------------

foreach test {idle workload} {
  set span [window $test]
  annotate [file join $folder $test.saif] $span
  set power($test) [window_power $test]
  set by_unit($test) [unit_power]
  puts [format "check_power: %s mW: sequential %.3f, combinational %.3f, clock %.3f, macro group %.3f, total %.3f" \
          $test {*}[lmap group {Sequential Combinational Clock Macro Total} {expr {1e3 * [dict get $power($test) $group]}}]]
}

puts [format "check_power: %-13s %9s %9s %7s" unit "idle mW" "load mW" "idle %"]
set idle_sum 0.0
set load_sum 0.0
foreach unit $units {
  set unit_idle [expr {1e3 * [dict get $by_unit(idle) $unit]}]
  set unit_load [expr {1e3 * [dict get $by_unit(workload) $unit]}]
  set idle_sum  [expr {$idle_sum + $unit_idle}]
  set load_sum  [expr {$load_sum + $unit_load}]
  set share     [format %7s -]
  if {$unit_load > 0.0} {
    set share [format %7.1f [expr {100.0 * $unit_idle / $unit_load}]]
  }
  puts [format "check_power: %-13s %9.3f %9.3f %s" $unit $unit_idle $unit_load $share]
}
puts [format "check_power: %-13s %9.3f %9.3f %7.1f" total $idle_sum $load_sum [expr {100.0 * $idle_sum / $load_sum}]]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set idle    [expr {1e3 * [dict get $power(idle) cells]}]
set load    [expr {1e3 * [dict get $power(workload) cells]}]
if {$load <= 0.0} { fail "no standard-cell power at full load" }
set percent [expr {100.0 * $idle / $load}]

# The SRAM has a typical view only and the PLL's view states no power, so
# the macro figures are estimates, kept for the record.
puts [format "check_power: macros (%d), estimate: idle %.3f mW, load %.3f mW" [llength $macros] \
        [expr {1e3 * [dict get $power(idle) macros]}] [expr {1e3 * [dict get $power(workload) macros]}]]
puts [format "FIGURE idle_power_pct %.1f" $percent]
puts [format "FIGURE idle_power_mw %.3f" $idle]
puts [format "FIGURE load_power_mw %.3f" $load]

if {$percent > $limit} {
  puts [format "check_power: FAIL idle %.1f %% of full load, over the limit of %s %%" $percent $limit]
  puts "CHECK FAIL"
  exit 1
}
puts [format "check_power: idle %.1f %% of full load, limit %s %%" $percent $limit]
puts "CHECK PASS"

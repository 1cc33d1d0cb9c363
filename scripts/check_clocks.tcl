# ----------------------------------------------------------------------------
# check_clocks.tcl    Clock skew and insertion delay of the routed design
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the latency of a generated clock
# mixes the two corners.
set corner [string tolower $::env(CLOCK_CORNER)]

foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_IN_SPEF)

set clocks     {clk_core clk_fabric clk_ref}
set skew_limit $::env(CLOCK_SKEW_LIMIT_PCT)

set failures 0
proc fail {text} {
  puts "check_clocks: FAIL $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

foreach clock $clocks {
  set sinks($clock,register) {}
  set sinks($clock,macro)    {}
}
set unclocked {}

# Source edge that triggers each register
set triggers [dict create]
foreach clock $clocks {
  foreach edge {^ v} option {-rise_clock -fall_clock} {
    foreach pin [all_registers -clock_pins $option $clock] {
      dict set triggers [get_full_name $pin] $clock $edge
    }
  }
}

# The structural search of all_registers also follows clk_ref through the
# PLL, so a register counts only for the clocks that the timer finds at its
# pin. Clock gates are no sinks, and the macros follow below.
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
  set name    [get_full_name $pin]
  set counted 0
  foreach item [get_property $pin clocks] {
    set clock [get_name $item]
    if {![dict exists $triggers $name $clock]} continue
    lappend sinks($clock,register) [list $pin [dict get $triggers $name $clock]]
    incr counted
  }
  # Spare flip-flops have their clock pins on a tie cell, which the timer
  # holds constant; any other pin without a clock fails
  if {!$counted && [sta::pin_sim_logic_value $pin] ni {0 1}} { lappend unclocked $name }
}

# Every clock pin of the SRAMs and the PLL, all on the rising edge
set macro_cells [concat [get_cells -filter "is_macro == 1" *] [get_cells -filter "is_memory == 1" *]]
foreach inst $macro_cells {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property [get_property $pin liberty_port] is_clock]} continue
    set timed [lmap item [get_property $pin clocks] {get_name $item}]
    set counted 0
    foreach clock $timed {
      if {$clock ni $clocks} continue
      lappend sinks($clock,macro) [list $pin ^]
      incr counted
    }
    if {!$counted} { lappend unclocked [get_full_name $pin] }
  }
}

if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins reached by none of $clocks, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latency of one source edge at a pin, midway between the early and the late
# arrival, so that the derates do not count as skew; empty if unread
proc edge_latency {pin clock edge} {
  set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "v"}]]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $mark ne $edge} continue
    foreach early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found [expr {($early + $late) / 2.0 - $edge_time}]
      }
    }
  }
  if {[llength $found] != 1} { return {} }
  return [lindex $found 0]
}

# Skew between connected registers as the timer reports it, with
# uncertainty and common path pessimism removal
proc timer_skew {clock side} {
  with_output_to_variable text {report_clock_skew -$side -clocks $clock -digits 1}
  if {[regexp "(-?\[0-9.\]+) $side skew" $text -> value]} { return $value }
  return {}
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

foreach clock $clocks {
  set registers $sinks($clock,register)
  set macros    $sinks($clock,macro)
  set period    [get_property [get_clocks $clock] period]
  puts [format "check_clocks: %-10s %s corner, %d registers, %d macro clock pins" \
          $clock $corner [llength $registers] [llength $macros]]
  if {![llength $registers]} {
    fail "$clock reaches no register"
    continue
  }

  set latencies [dict create register {} macro {}]
  set unread    {}
  foreach kind {register macro} {
    foreach item $sinks($clock,$kind) {
      lassign $item pin edge
      set latency [edge_latency $pin $clock $edge]
      if {$latency eq ""} {
        lappend unread [get_full_name $pin]
      } else {
        dict lappend latencies $kind [list $latency [get_full_name $pin]]
      }
    }
  }
  if {[llength $unread]} {
    fail "$clock arrival unread at [llength $unread] pins, first [lindex $unread 0]"
    continue
  }

  set all     [lsort -real -index 0 [concat {*}[dict values $latencies]]]
  set ordered [lsort -real -index 0 [dict get $latencies register]]
  set least   [lindex $all 0 0]
  set most    [lindex $all end 0]
  set mean    [expr {[tcl::mathop::+ {*}[lmap item $all {lindex $item 0}]] / double([llength $all])}]
  set skew    [expr {[lindex $ordered end 0] - [lindex $ordered 0 0]}]
  set skew_share [expr {100.0 * $skew / $period}]

  puts [format "check_clocks: %-10s earliest register %.1f ps %s" $clock {*}[lindex $ordered 0]]
  puts [format "check_clocks: %-10s latest register   %.1f ps %s" $clock {*}[lindex $ordered end]]
  puts [format "FIGURE clock_insertion_min_%s_%s_ps %.1f" $clock $corner $least]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $corner $mean]
  puts [format "FIGURE clock_insertion_max_%s_%s_ps %.1f" $clock $corner $most]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  puts [format "FIGURE clock_skew_%s_%s_pct %.1f" $clock $corner $skew_share]

  foreach side {setup hold} {
    set value [timer_skew $clock $side]
    if {$value eq ""} {
      fail "$clock has no $side skew from report_clock_skew"
      continue
    }
    puts [format "FIGURE clock_%s_skew_%s_%s_ps %.1f" $side $clock $corner $value]
  }

  if {$skew_share > $skew_limit} {
    fail [format "%s skew %.1f ps at the %s corner is %.1f %% of the period, over the limit of %s %%" \
            $clock $skew $corner $skew_share $skew_limit]
  }
}

# The forwarded clock leaves on isp_clk_o with the tree's delay, which the
# top's timing of the ISP stream needs
set forward [edge_latency [get_ports isp_clk_o] isp_clk ^]
if {$forward eq ""} {
  fail "isp_clk arrival at isp_clk_o unread"
} else {
  puts [format "FIGURE clock_insertion_isp_clk_o_%s_ps %.1f" $corner $forward]
}

if {$failures} {
  puts "check_clocks: FAIL at the $corner corner"
  exit 1
}
puts "check_clocks: passed at the $corner corner"

# ----------------------------------------------------------------------------
# timing_view.tcl    Parasitics, timing model and constraints of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session, so that each model holds its own corner's delays
# alone. A fast model that took the slow clock-to-output would hide hold
# misses at the top.
set corner    $::env(FLOW_VIEW_CORNER)
set libraries [dict get {ss FLOW_SLOW_LIBS tt FLOW_TYPICAL_LIBS ff FLOW_FAST_LIBS} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so the wires are the same
# at every corner. A constraints session times the netlist of the views on
# its corner's SPEF.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  read_verilog $::env(FLOW_VIEW_NETLIST)
  link_design $design_top
  read_spef $::env(FLOW_VIEW_SPEF)
} else {
  read_db $::env(FLOW_IN_DB)
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_OUT).spef
  read_spef $::env(FLOW_OUT).spef
}

set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model reads a copy of the functional constraints without the port
# drivers. A timing model can count a driver into every arc, the clock
# ports' too, and the top would then read hold at the block's pins better
# than it is.
if {![info exists ::env(FLOW_VIEW_MODE)]} {
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(FLOW_OUT).lib
  exit
}

# ----------------------------------------------------------------------------
# Clock arrival behind the port budgets
# ----------------------------------------------------------------------------

# The budgets count from the register nearest the mean clock arrival. The
# timer adds that register's late arrival to a longest delay and its early
# arrival to a shortest, so both are kept.
#
# A delay against a generated clock already counts from the clock's arrival
# at its own source pin (u_pll/clk_out in shift mode, behind the bypass), so
# that arrival is taken off, or the bypass would be counted twice.
set arrivals [dict create]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} continue
  set pin [lindex $words $index+1]

  set source_early 0.0
  set source_late  0.0
  if {[get_property $clock is_generated]} {
    set source       [lindex [get_property $clock sources] 0]
    set source_early [get_property $source arrival_min_rise]
    set source_late  [get_property $source arrival_max_rise]
  }

  set early [expr {[get_property $pin arrival_min_rise] - $source_early}]
  set late  [expr {[get_property $pin arrival_max_rise] - $source_late}]
  set mean  [expr {[mean_clock_arrival $name] - ($source_early + $source_late) / 2}]
  dict set arrivals $name [list $early $mean $late [get_full_name $pin]]
}
if {![dict size $arrivals]} { error "timing_view: no clock reaches its registers through a tree" }
dict for {name values} $arrivals {
  lassign $values early mean late pin
  puts [format "timing_view: %s %s %-10s early %7.2f mean %7.2f late %7.2f ps at %s" \
          $::env(FLOW_VIEW_MODE) $corner $name $early $mean $late $pin]
}

# ----------------------------------------------------------------------------
# Constraints as handed off
# ----------------------------------------------------------------------------

# The mode's files in line, with their reasons kept. The budgets that count
# from the mean arrival become plain delays against the clock, so the file
# stands alone without the sign-off helper.
proc budget_line {line clock} {
  if {![regexp {^(\s*)set_(input|output)_delay(\s+)\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
          -> indent direction gap side budget ports]} {
    return $line
  }
  if {![dict exists $::arrivals $clock]} {
    error "timing_view: no arrival of $clock for a budget"
  }
  lassign [dict get $::arrivals $clock] early mean late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay   [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
  return [format "%sset_%s_delay%s-clock %s -%s %-8.2f %s" $indent $direction $gap $clock $side $delay $ports]
}

proc standalone_lines {lines} {
  set text  ""
  set clock ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    # A loop over clocks is written out once for each clock
    if {[regexp {^foreach (\w+) \{([^{}]*)\} \{$} $line -> variable values]} {
      set end [lsearch -start $index -regexp $lines {^\}$}]
      set body [lrange $lines $index+1 $end-1]
      if {$end > $index && [string match *at_mean_arrival* [join $body]]} {
        foreach value $values {
          set copy [lmap row $body {regsub -all "\\\$$variable\\M" [regsub {^  } $row ""] $value}]
          append text [standalone_lines $copy] "\n"
        }
        set index $end
        continue
      }
    }

    if {[regexp {^\s*source\s+/\S+/sdc\.tcl\s*$} $line]} {
      append text [arrival_table]
    } elseif {[regexp {^\s*set outside \[at_mean_arrival (\S+)\]\s*$} $line -> clock]} {
      continue
    } else {
      append text [budget_line $line $clock] "\n"
    }
  }
  return $text
}

proc arrival_table {} {
  set text "# (ps at [string toupper $::corner], from each clock's source). A longest delay below\n"
  append text "# adds the late arrival of the register nearest the mean and a shortest\n"
  append text "# delay its early arrival, as the timer did for sign-off.\n"
  append text [format "#   %-12s %8s %8s %8s\n" clock early mean late]
  dict for {name values} $::arrivals {
    lassign $values early mean late
    append text [format "#   %-12s %8.2f %8.2f %8.2f\n" $name $early $mean $late]
  }
  return $text
}

proc inline_sdc {path} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  if {[string match {# --*} [lindex $lines 0]]} {
    set lines [lrange $lines 3 end]
  }
  set merged {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      lappend merged {*}[inline_sdc $sourced]
    } else {
      lappend merged $line
    }
  }
  return [linsert $merged 0 "# From $path"]
}

set mode $::env(FLOW_VIEW_MODE)
set text [standalone_lines [inline_sdc $::env(FLOW_SDC)]]
set text [regsub -all {\n{3,}} $text "\n\n"]
foreach pattern {/opt/signoff {^\s*source\s} at_mean_arrival mean_clock_arrival} {
  if {[regexp -line $pattern $text]} { error "timing_view: the written constraints still hold $pattern" }
}

set handle [open $::env(FLOW_OUT).sdc w]
puts $handle "# [string repeat - 76]"
puts $handle "# [file tail $::env(FLOW_OUT).sdc]    Constraints of $mode mode at [string toupper $corner] after the tree"
puts $handle "# [string repeat - 76]"
puts $handle ""
puts $handle "# Written by flow/timing_view.tcl from $::env(FLOW_SDC) and the files that it sources."
puts $handle ""
puts -nonewline $handle $text
puts $handle ""
puts $handle "# [string repeat - 76]"
puts $handle "# Clock tree"
puts $handle "# [string repeat - 76]"
puts $handle ""
puts $handle "# The budgets above hold for the built tree"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle

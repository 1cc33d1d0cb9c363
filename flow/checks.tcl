# ----------------------------------------------------------------------------
# checks.tcl    Constraint, macro and supply checks of a placed stage
# ----------------------------------------------------------------------------

set report_dir $::env(FLOW_REPORTS)
set mode       [file rootname [file tail $::env(FLOW_SDC)]]
set sdc_log    $report_dir/$mode.sdc.log
file mkdir $report_dir

source flow/load.tcl

set failures 0
proc fail {text} {
  puts "checks: FAIL $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Any warning while the constraints are read names an object that is missing
# or a command that acts on nothing. The one note kept is that paths start at
# the pin named by a delay bound.
set kept_codes {STA-3441}
set handle [open $sdc_log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\[WARNING (\S+)\]} $line -> code] && $code ni $kept_codes} {
    fail "constraints: $line"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Endpoints whose every start is a port idle in this mode or an asynchronous
# pin carry no timed data; all others must be constrained.
proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

set excused    [concat [names $idle_inputs] [names $asynchronous_inputs] [names $asynchronous_pins]]
set idle_ports [names $idle_outputs]
set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins {*}[names [get_property $clock sources]]
}

check_setup -verbose > $report_dir/$mode.check_setup.txt
set handle [open $report_dir/$mode.check_setup.txt]
set section ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  switch -glob -- $section {
    "*missing set_input_delay" {
      if {$name ni $excused && $name ni $clock_pins} { fail "no input delay: $name" }
    }
    "*missing set_output_delay" {
      if {$name ni $clock_pins} { fail "no output delay: $name" }
    }
    "unconstrained endpoint*" {
      if {$name in $clock_pins || $name in $idle_ports} continue
      set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      set starts [names [get_fanin -to $pin -startpoints_only]]
      set timed [lmap start $starts {expr {$start in $excused ? [continue] : $start}}]
      if {[llength $starts] == 0 || [llength $timed]} { fail "unconstrained endpoint: $name from [lrange $timed 0 3]" }
    }
    "unclocked register/latch pins" {
      # Spare flip-flops have their clock pins on a tie cell, which the
      # timer holds constant. Any other clock pin without a clock fails.
      if {[sta::pin_sim_logic_value [get_pins $name]] ni {0 1}} { fail "unclocked register: $name" }
    }
    default {
      fail "$section: $name"
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {min([$box xMax], [lindex $other_box 2]) > max([$box xMin], [lindex $other_box 0]) &&
        min([$box yMax], [lindex $other_box 3]) > max([$box yMin], [lindex $other_box 1])} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [expr {[llength $boxes] / 2}] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin on a net of its kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] more supply pins are open" }

# Every supply net's wires joined into one grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning -dont_require_terminals} message]} {
    fail "supply net [$net getName] is not one connected grid: $message"
  }
}

if {$failures} {
  puts "checks: $mode, $failures failures"
  exit 1
}
puts "checks: $mode passed"

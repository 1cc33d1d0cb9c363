# ----------------------------------------------------------------------------
# hold_buffers.tcl    Hold buffers by endpoint class, mode and corner
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan.tcl

read_tree_constraints

# With both corners loaded, a cell name matches a library cell in each, and
# the flow's own test stops there. This one takes the first match and keeps
# its answer for each master.
proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::sequential $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::sequential $master [expr {$cell ne "" && [get_property $cell is_sequential]}]
  }
  return [dict get $::sequential $master]
}
set sequential [dict create]

# ----------------------------------------------------------------------------
# Buffers and the stage that put them in
# ----------------------------------------------------------------------------

set buffers [lmap inst [$block getInsts] {
  expr {[regexp {^hold\d+$} [$inst getName]] ? $inst : [continue]}
}]

# A buffer belongs to the first stage whose netlist names it
set stage_of [dict create]
foreach netlist $::env(HOLD_STAGES) {
  set stage [regsub {^\d+_} [file rootname [file tail $netlist]] {}]
  set file  [open $netlist]
  foreach name [regexp -all -inline {\mhold\d+\M} [read $file]] {
    if {![dict exists $stage_of $name]} { dict set stage_of $name $stage }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Endpoints behind each buffer
# ----------------------------------------------------------------------------

# Timing endpoints in the fan-out of a net, through buffers and logic
proc net_endpoints {net depth} {
  if {[dict exists $::net_sinks $net]} { return [dict get $::net_sinks $net] }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_sequential $inst]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK ENA SE}} continue
      lappend found "[$inst getName]/[string map {\[ \\\[ \] \\\]} $pin]"
    } elseif {$depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
  }
  set found [lsort -unique $found]
  dict set ::net_sinks $net $found
  return $found
}

# Endpoints are kept by the timer's names, without the escapes of the
# database, and found by the escaped ones
set net_sinks     [dict create]
set served        [dict create]
set escaped_names [dict create]
foreach buffer $buffers {
  set pins [net_endpoints [[$buffer findITerm Y] getNet] 0]
  dict set served [$buffer getName] [lmap pin $pins {string map {\\ {}} $pin}]
  foreach pin $pins { dict set escaped_names [string map {\\ {}} $pin] $pin }
}
set endpoints [dict keys $escaped_names]

# ----------------------------------------------------------------------------
# Class of each endpoint
# ----------------------------------------------------------------------------

set domains  [flop_domains]
set patterns [dict create isp {s_axis_*} fabric {m_axi_* ahb_*}]

proc port_group {port} {
  dict for {group matches} $::patterns {
    foreach match $matches {
      if {[string match $match $port]} { return $group }
    }
  }
  return ""
}

# Scan inputs by pin, macro inputs by macro, the wrappers' falling-edge
# registers with the SRAM inputs, the rest by the startpoint of their
# earliest path
proc endpoint_class {endpoint start} {
  if {[string first / $endpoint] < 0} { return output }
  set name [string range $endpoint 0 [string last / $endpoint]-1]
  set pin  [string range $endpoint [string last / $endpoint]+1 end]
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "SI"} { return scan }
  if {[[$inst getMaster] getName] eq $::pll_master} { return pll }
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match SDFL* [[$inst getMaster] getName]]} { return sram }
  if {$start ne "" && [string first / $start] < 0} {
    set group [port_group $start]
    if {$group ne ""} { return $group }
  }
  set key [$inst getName]
  if {![dict exists $::domains $key] || [first_stage $inst $::domains]} { return synchronizer }
  return other
}

# ----------------------------------------------------------------------------
# Slack without the buffers
# ----------------------------------------------------------------------------

# The design is timed again with every hold buffer taken out, so that each
# endpoint shows the miss that its buffers cover, scene by scene.
set names [lmap buffer $buffers {$buffer getName}]
set area  [dict create]
foreach buffer $buffers {
  set master [$buffer getMaster]
  dict set area [$buffer getName] [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Leakage at the slow corner, before the buffers go
set power_file $::env(HOLD_POWER)
report_power -instances [get_cells $names] -scene slow -format json > $power_file
set file [open $power_file]
set leakage [dict create]
foreach {match name watts} [regexp -all -inline {"name": "([^"]+)",[^\}]*"leakage": ([-+.e0-9]+)} [read $file]] {
  dict set leakage $name [expr {$watts * 1e9}]
}
close $file
if {[dict size $leakage] != [llength $names]} {
  error "hold_buffers: leakage of [dict size $leakage] of [llength $names] buffers in $power_file"
}

remove_buffers [get_cells $names]

# The remover keeps buffers on nets that a case analysis holds constant,
# such as the scan enable tree, so those are taken out here: their loads go
# to the buffer's input net. The loads of the tree are held cells, which
# this unsaved copy of the database frees for the move.
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} { error "hold_buffers: [$inst getName] drives a port" }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  puts "hold_buffers: [$inst getName] taken out by hand"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set left [llength [lmap inst [$block getInsts] {expr {[regexp {^hold\d+$} [$inst getName]] ? $inst : [continue]}}]]
if {$left} { error "hold_buffers: $left hold buffers could not be taken out" }
estimate_parasitics -placement

set margin $hold_margin
set scenes [lmap scene [sta::scenes] {$scene name}]
set slack  [dict create]
set start  [dict create]
set worst  [dict create]
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay min -to [get_pins -quiet [lsearch -all -inline [dict values $escaped_names] */*]] \
                 -scenes $scene -endpoint_path_count 1 -group_path_count 1000000] {
    set pin   [get_full_name [get_property $end endpoint]]
    set value [get_property $end slack]
    if {$value < $margin} { dict set slack $pin $scene $value }
    if {![dict exists $worst $pin] || $value < [dict get $worst $pin]} {
      dict set worst $pin $value
      dict set start $pin [get_full_name [get_property $end startpoint]]
    }
  }
}

set classes [dict create]
foreach endpoint $endpoints {
  dict set classes $endpoint [endpoint_class $endpoint [expr {[dict exists $start $endpoint] ? [dict get $start $endpoint] : ""}]]
}

# ----------------------------------------------------------------------------
# Figures by class
# ----------------------------------------------------------------------------

# A buffer takes the class of most of the endpoints behind it that miss
# without the buffers, or of all behind it where none miss. Its modes and
# corners are those in which such an endpoint misses.
set order  {scan sram pll isp fabric synchronizer other output}
set titles {scan "scan inputs (SI)" sram "SRAM inputs" pll "PLL settings pins" isp "ISP stream ports"
            fabric "AXI and AHB ports" synchronizer "synchronizers" other "other flip-flops" output "output ports"}
set rows [dict create]
foreach name $names {
  set pins    [dict get $served $name]
  set missing [lmap pin $pins {expr {[dict exists $slack $pin] ? $pin : [continue]}}]
  set counted [expr {[llength $missing] ? $missing : $pins}]
  set votes [dict create]
  foreach pin $counted { dict incr votes [dict get $classes $pin] }
  set class other
  set best 0
  foreach candidate $order {
    if {[dict exists $votes $candidate] && [dict get $votes $candidate] > $best} {
      set class $candidate
      set best  [dict get $votes $candidate]
    }
  }
  set missed {}
  foreach pin $missing { lappend missed {*}[dict keys [dict get $slack $pin]] }
  set func  [expr {"slow" in $missed || "fast" in $missed}]
  set shift [expr {"shift_slow" in $missed || "shift_fast" in $missed}]
  set mode  [expr {$func && $shift ? "both" : $func ? "func" : $shift ? "shift" : "none"}]
  set slow  [expr {"slow" in $missed || "shift_slow" in $missed}]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "later"}]

  foreach key [list "$class $stage" "$class all" "all $stage" "all all"] {
    dict incr rows "$key count"
    dict incr rows "$key $mode"
    if {$slow} { dict incr rows "$key slow" }
    foreach figure {area leakage} {
      set value [dict get [set $figure] $name]
      dict set rows "$key $figure" [expr {([dict exists $rows "$key $figure"] ? [dict get $rows "$key $figure"] : 0) + $value}]
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc figure {key} {
  return [expr {[dict exists $::rows $key] ? [dict get $::rows $key] : 0}]
}

set stages [lsort -unique [dict values $stage_of]]
puts "hold_buffers: table"
puts [format "%-20s %-13s %7s %9s %11s %6s %6s %6s %6s %6s" \
        class stage buffers "area um2" "leak nW SS" func shift both met "SS too"]
foreach class [concat $order all] {
  if {![figure "$class all count"]} continue
  set title [expr {$class eq "all" ? "all" : [dict get $titles $class]}]
  foreach stage [concat $stages all] {
    set key "$class $stage"
    if {![figure "$key count"]} continue
    if {$stage eq "all" && [llength $stages] < 2} continue
    puts [format "%-20s %-13s %7d %9.2f %11.1f %6d %6d %6d %6d %6d" $title $stage \
            [figure "$key count"] [figure "$key area"] [figure "$key leakage"] \
            [figure "$key func"] [figure "$key shift"] [figure "$key both"] [figure "$key none"] [figure "$key slow"]]
    set title ""
  }
}
puts "hold_buffers: end"

puts "hold_buffers: [llength $buffers] buffers serve [llength $endpoints] endpoints, of which [dict size $slack] miss the $margin ps margin without them"

# Buffers with an SRAM macro pin among their endpoints
set macro_buffers 0
foreach name $names {
  foreach pin [dict get $served $name] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [string last / $pin]-1]]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $sram_master} { incr macro_buffers; break }
  }
}
puts "hold_buffers: $macro_buffers buffers serve SRAM macro pins"

set missing_by_class [dict create]
dict for {pin scenes} $slack { dict incr missing_by_class [dict get $classes $pin] }
dict for {class count} $missing_by_class {
  puts [format "hold_buffers: %-13s %5d endpoints miss" $class $count]
}

# ----------------------------------------------------------------------------
# load.tcl    Libraries, design and constraints for a flow stage
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# From the clock tree on, stages time the slow and the fast corner together
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage starts from the netlist or from the database of the stage before
if {[info exists ::env(FLOW_IN_DB)] && $::env(FLOW_IN_DB) ne ""} {
  read_db $::env(FLOW_IN_DB)
} else {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
}

# A check may keep what reading the constraints printed
if {[info exists sdc_log]} { log_begin $sdc_log }
read_sdc $::env(FLOW_SDC)
if {[info exists sdc_log]} { log_end }
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints behind the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands. With both corners loaded, the shift mode is
# timed beside the functional one, so that repair also covers the scan
# inputs and the reset paths that the test-mode select opens.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    set_mode func
    read_sdc $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
    define_scene shift_slow -mode shift -liberty $::env(FLOW_SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FLOW_FAST_LIBS)
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
  } else {
    read_sdc $::env(FLOW_SDC)
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

# Cells added by the stage take their supplies by the rules of the grid
proc save_stage {} {
  global_connect
  set out $::env(FLOW_OUT)
  file mkdir [file dirname $out]
  write_db  $out.odb
  write_def $out.def
  write_verilog $out.v
}

# Region density limits steer global placement, but the legalizer reads any
# blockage that is not soft as hard, and DEF has no soft partial blockage.
# They are soft only while the legalizer runs.
proc region_limits {soft} {
  foreach blockage [$::block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density == 0} continue
    set box [$blockage getBBox]
    set copy [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $copy setMaxDensity $density
    if {$soft} { $copy setSoft }
    odb::dbBlockage_destroy $blockage
  }
}

# Sequential cells, by the library's own word. With both corners loaded a
# master has a cell in each, and they agree.
proc is_sequential {inst} {
  foreach cell [get_lib_cells -quiet */[[$inst getMaster] getName]] {
    return [get_property $cell is_sequential]
  }
  return 0
}

# Registers of the east units, by name
proc east_register {inst} {
  foreach pattern $::east_units {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Cells of the east strip's fence: the registers of the east units, and the
# logic whose fan-in and fan-out reach no other register, macro or port. The
# placer closes a fence to every cell outside its group, so logic that also
# serves the core side stays outside; it is returned as the border, the
# logic on a net of the fenced cells. Clock nets are not followed. Ports that
# are constant in both modes, or not yet placed, tie no logic to a side.
proc east_strip_cells {} {
  array set side {}
  array set sequential {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set side($inst) core
      continue
    }
    if {![info exists sequential($name)]} { set sequential($name) [is_sequential $inst] }
    if {$sequential($name)} {
      set side($inst) [expr {[east_register $inst] ? "east" : "core"}]
    }
  }

  # Nets that start the searches: those of core registers, macros and ports
  # away from the east edge
  set east_edge [[$::block getDieArea] xMax]
  set forward {}
  set backward {}
  set east_nets {}
  foreach {inst unit} [array get side] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {$unit eq "east"} {
        lappend east_nets $net
      } elseif {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[$iterm isInputSignal]} {
        lappend backward $net
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $::constant_ports || [llength [$bterm getBPins]] == 0} continue
    if {[[$bterm getBBox] xMax] == $east_edge} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
  }

  # Logic in the fan-out of the core side
  array set tainted {}
  array set seen {}
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      if {[info exists seen($net)] || [$net getSigType] ne "SIGNAL"} continue
      set seen($net) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists side($inst)] || [info exists tainted($inst)]} continue
        set tainted($inst) 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set forward $next
  }

  # Logic in the fan-in of the core side
  array set fan_in {}
  array unset seen
  array set seen {}
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      if {[info exists seen($net)] || [$net getSigType] ne "SIGNAL"} continue
      set seen($net) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists side($inst)] || [info exists fan_in($inst)]} continue
        set fan_in($inst) 1
        set tainted($inst) 1
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set backward $next
  }

  # Logic joined to the east registers, fenced where untainted
  set cells [lmap {inst unit} [array get side] {expr {$unit eq "east" ? $inst : [continue]}}]
  set border {}
  array unset seen
  array set seen {}
  array set taken {}
  while {[llength $east_nets]} {
    set next {}
    foreach net $east_nets {
      if {[info exists seen($net)] || [$net getSigType] ne "SIGNAL"} continue
      set seen($net) 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[info exists side($inst)] || [info exists taken($inst)]} continue
        set taken($inst) 1
        if {[info exists tainted($inst)]} {
          lappend border $inst
          continue
        }
        lappend cells $inst
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set east_nets $next
  }
  return [list $cells $border]
}

# Cells of the east strip join its group, so that the placer keeps them in
# the fence. Cells that earlier stages added (scan flops, buffers) join too.
proc east_strip_join {} {
  set region [$::block findRegion east_strip]
  if {$region eq "NULL"} return
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [lindex [east_strip_cells] 0] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr joined
  }
  puts "east strip: $joined cells joined, [llength [$group getInsts]] in the group"
}

# Array indexes in an instance name, outermost first
proc name_indexes {name} {
  return [lmap {match index} [regexp -all -inline {(\d+)\\?\]} $name] {set index}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# The scan enable and the scan mode are constants in both modes, so the
# timer gives their nets no slew. Slew and load repair and their counts take
# them free of the case analysis, and they are set again afterwards.
proc scan_enable_free {free} {
  set modes [expr {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne "" ? {func shift} : {func}}]
  foreach mode $modes value {0 1} {
    if {[llength $modes] > 1} { set_mode $mode }
    foreach port {scan_en scan_mode} {
      if {$free} {
        unset_case_analysis [get_ports $port]
      } else {
        set_case_analysis $value [get_ports $port]
      }
    }
  }
  if {[llength $modes] > 1} { set_mode func }
}

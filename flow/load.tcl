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

# Sequential cells, by the library's own word
proc is_sequential {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property $cell is_sequential]}]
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

# ----------------------------------------------------------------------------
# final.tcl    Fill, final database and extracted timing
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

read_tree_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The region density limits steered placement only. They go before the rows
# are filled, since a reader of the DEF takes them as hard blockages, under
# which no cell may stand.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Every M9 strap of a supply is a pin of it, so that the top can join the
# block at its bumps and trace each supply into it
foreach {name use} {VDD POWER VSS GROUND VDDPLL POWER VSSPLL GROUND} {
  set net  [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $use
  $term setIoType INOUT
  $term setSpecial

  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
    }
  }
  set straps [llength [$term getBPins]]
  if {$straps == 0} { error "final: $name has no M9 strap for its pin" }
  puts "final: $name pin on $straps M9 straps"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef

report_flow_timing final
report_flow_clocks final
report_flow_area final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The ISP times its stream against isp_clk_o, which must arrive with the
# port registers' clock
foreach corner {slow fast} {
  report_checks -from [get_ports {s_axis_tdata[0]}] -path_delay min_max -format full_clock -scenes $corner
}

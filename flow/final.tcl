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

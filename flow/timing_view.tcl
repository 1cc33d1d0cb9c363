# ----------------------------------------------------------------------------
# timing_view.tcl    Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# One corner a session, so that each model holds its own corner's delays
# alone. A fast model that took the slow clock-to-output would hide hold
# misses at the top.
set corner    $::env(FLOW_VIEW_CORNER)
set libraries [dict get {ss FLOW_SLOW_LIBS tt FLOW_TYPICAL_LIBS ff FLOW_FAST_LIBS} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}

read_db $::env(FLOW_IN_DB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so the wires are the same
# at every corner.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A copy of the functional constraints without the port drivers. A timing
# model can count a driver into every arc, the clock ports' too, and the top
# would then read hold at the block's pins better than it is.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(FLOW_OUT).lib

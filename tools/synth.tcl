# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of gdc_top at the slow corner
# ----------------------------------------------------------------------------

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set file_list $::env(SYNTH_FILE_LIST)
set sdc       $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library gives the units; macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Kit's routing bars, flops without a scan twin, and scan flops, which are
# swapped in after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# Low leakage wins over drive where the slack allows it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set include_dirs {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "+incdir+*" $line]} {
    lappend include_dirs [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $handle

foreach dir $include_dirs {
  read_rtl -include $dir
}
read_rtl -top $top {*}$sources

# Registers keep their names and are neither merged nor dropped, so that the
# layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The scan bypass of each reset synchronizer and the level gates of the
# hand-offs stay the cells that the RTL names
set_dont_touch [get_cells {*.u_bypass *.u_mode_invert *.u_request_gate *.u_acknowledge_gate}]

read_sdc -read_dir /opt/signoff $sdc

# Case analysis cuts paths only at the pin here and does not pass through
# logic, so the reset ports would keep their test-mode paths to every
# synchronous reset. Layout times the resets by their delay bounds.
set_false_path -from [get_ports $::env(SYNTH_ASYNC_INPUTS)]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
write_netlist $out_dir/$top.v

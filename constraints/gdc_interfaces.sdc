# ----------------------------------------------------------------------------
# gdc_interfaces.sdc    Port drivers, loads and budgets of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [concat $isp_outputs [get_ports isp_clk_o]]
set_load 10 [concat $fabric_outputs {*}[dict values $scan_outputs]]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# ISP stream, timed at the forwarded clock pin isp_clk_o
# ----------------------------------------------------------------------------

set_input_delay  -clock isp_clk -max 380 $isp_inputs
set_input_delay  -clock isp_clk -min 0   $isp_inputs
set_output_delay -clock isp_clk -max 380 $isp_outputs
set_output_delay -clock isp_clk -min 0   $isp_outputs

# ----------------------------------------------------------------------------
# AXI4 write master, AHB-Lite slave and interrupt on clk_fabric
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_fabric]

set_input_delay  {*}$outside -max 1000 $fabric_inputs
set_input_delay  {*}$outside -min 0    $fabric_inputs
set_output_delay {*}$outside -max 1000 $fabric_outputs
set_output_delay {*}$outside -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_fabric clk_ref} {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 2000 [dict get $scan_inputs $clock]
  set_input_delay  {*}$outside -min 0    [dict get $scan_inputs $clock]
  set_output_delay {*}$outside -max 2000 [dict get $scan_outputs $clock]
  set_output_delay {*}$outside -min 0    [dict get $scan_outputs $clock]
}

set outside [at_mean_arrival clk_ref]

set_input_delay {*}$outside -max 2000 $test_controls
set_input_delay {*}$outside -min 0    $test_controls

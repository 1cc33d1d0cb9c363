# ----------------------------------------------------------------------------
# gdc_1200_shift.sdc    Scan shift mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# Core period of the grade, 100 MHz x 60 / 5 rounded down to the ps. The
# crossing bounds are derived from it.
set core_period 833

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Reference, which the tester drives at the shift rate
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# scan_mode forces the PLL bypass, so the core clock is the reference passed
# through the bypass arc to the PLL output pin.
create_generated_clock -name clk_core -source [get_ports clk_ref] -divide_by 1 [get_pins u_pll/clk_out]

# Forwarded core clock, which the ISP uses to time its stream
create_generated_clock -name isp_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports isp_clk_o]

# Fabric at the shift rate
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

source constraints/gdc_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the PLL is bypassed, every scan flop takes its scan input and
# every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/gdc_ports.sdc
source constraints/gdc_interfaces.sdc

# The functional ports carry nothing while the chains shift. Their budgets
# hold in functional mode.
set idle_inputs  [concat $isp_inputs $fabric_inputs]
set idle_outputs [concat $isp_outputs $fabric_outputs]
set_false_path -from $idle_inputs
set_false_path -to $idle_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source constraints/gdc_1200_crossings.sdc

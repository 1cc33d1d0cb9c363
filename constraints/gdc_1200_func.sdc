# ----------------------------------------------------------------------------
# gdc_1200_func.sdc    Functional mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# Core period of the grade, 100 MHz x 60 / 5 rounded down to the ps. The
# crossing bounds are derived from it.
set core_period 833

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Reference
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# The core clock starts at the PLL output, 100 MHz x 60 / 5. It replaces the
# reference that the bypass arc would carry to the same pin.
create_clock -name clk_core -period $core_period [get_pins u_pll/clk_out]

# Forwarded core clock, which the ISP uses to time its stream
create_generated_clock -name isp_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports isp_clk_o]

# Fabric
create_clock -name clk_fabric -period 1876 [get_ports clk_fabric]

source constraints/gdc_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the PLL runs from its own loop and the scan flops take
# their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/gdc_ports.sdc
source constraints/gdc_interfaces.sdc

# Scan ports carry nothing while scan_en is held low. Their budgets hold in
# shift mode.
set idle_inputs  [concat {*}[dict values $scan_inputs]]
set idle_outputs [concat {*}[dict values $scan_outputs]]
set_false_path -from $idle_inputs
set_false_path -to $idle_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source constraints/gdc_1200_crossings.sdc

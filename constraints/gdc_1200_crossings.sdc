# ----------------------------------------------------------------------------
# gdc_1200_crossings.sdc    Crossings and asynchronous inputs, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Crossings between clock domains
# ----------------------------------------------------------------------------

# Core and fabric are asynchronous. Their hand-offs are request and
# acknowledge handshakes through two-flop synchronizers, with the data held
# until acknowledged, so only the spread of the bits is bounded, to one core
# period, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Fabric to core: transform settings and tile release, as above
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core and reference registers exchange nothing: the PLL settings reach the
# reference domain from the fabric, and lock reaches the core straight from
# the PLL pin.

# Fabric and reference are asynchronous. The PLL settings cross by the same
# handshake, so the bound is one fabric period and hold is not checked.
set_max_delay -ignore_clock_latency 1876 -from [get_clocks clk_fabric] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_ref]

# Reference to fabric: the settings acknowledge, as above
set_max_delay -ignore_clock_latency 1876 -from [get_clocks clk_ref] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set asynchronous_inputs [get_ports {rst_n fabric_rst_n}]
set asynchronous_pins   [get_pins u_pll/lock]

# rst_n asserts the core and reference resets, and with fabric_rst_n the
# link resets of all three domains, asynchronously. Each is released through
# a synchronizer in its domain, so the wire is bounded to one core period and
# hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fabric_rst_n asserts the fabric reset and the link resets, as above
set_max_delay -ignore_clock_latency $core_period -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The handshake outputs are forced idle through gates by the asynchronously
# asserted resets. A delay bound that ends at an output also spends the
# output's budget, so these bounds add that budget to one core period.
set_max_delay -ignore_clock_latency [expr {$core_period + 380}] -from $asynchronous_inputs -to $isp_outputs
set_max_delay -ignore_clock_latency [expr {$core_period + 1000}] -from $asynchronous_inputs \
  -to [get_ports {m_axi_awvalid m_axi_wvalid m_axi_bready ahb_hreadyout}]

# The PLL lock output has no timing arc, so no hold check starts there. It
# enters a synchronizer in the core and fabric domains, and its wire is
# bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from $asynchronous_pins

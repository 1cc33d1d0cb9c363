# ----------------------------------------------------------------------------
# gdc_clocks.sdc    Clock uncertainty and derates of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks {clk_core isp_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core isp_clk}]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_ref]
set_clock_uncertainty -hold  10 [get_clocks clk_ref]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its delays get twice the
# derate of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

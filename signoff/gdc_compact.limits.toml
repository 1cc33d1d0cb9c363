# ----------------------------------------------------------------------------
# gdc_compact.limits.toml    Hallstatt-GDC compact derivative, sign-off limits
# ----------------------------------------------------------------------------

# The derivative is the version 2 function at 1.06 GHz on a smaller outline
# of the same 1.3:1 shape and edges. Every other target is that of the
# 1.06 GHz block.

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop assumptions: 1.5 mW a macro, 4 mA at the 0.7 V typical supply
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.pll_core           = 2.8

# ----------------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "isp_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 1.876
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "clk_ref"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

# ----------------------------------------------------------------------------
# Clocks, scan shift through the PLL bypass
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "isp_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "clk_ref"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

# ----------------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------------

# ISP stream, timed against the forwarded clock pin isp_clk_o
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
against   = "pin"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.000]
load_ff   = 10

# ----------------------------------------------------------------------------
# Ports, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained input rate of the workload run, Mpixel/s
[[goal]]
figure = "bench_throughput_mpix_s"
min    = 4240

# The slot of the second SoC: a 1.3:1 die of at most 202.4 x 155.7 um and
# 31,500 um2, 13% less than the 36,334.4 um2 of the 1.06 GHz block; the
# project's floorplan check holds the width and height
[[goal]]
figure = "die_area_um2"
max    = 31500

# ----------------------------------------------------------------------------
# gdc.toml    Sign-off configuration of the gdc level
# ----------------------------------------------------------------------------

# The locked limits, and the feed points that the power grid stage writes
include = ["signoff/gdc.limits.toml", "signoff/gdc_power.toml"]
design  = "design.json"

[files]
synth = "build/gdc/synth/gdc_top.v"
def   = "build/gdc/12_final.def"
gds   = "build/gdc/gdc_top.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The PLL model reports its configuration pins to the bench through a package
[[macro]]
name  = "pll_core"
lef   = "views/pll_core.lef"
lib   = { slow = "views/pll_core_ss.lib", typical = "views/pll_core_tt.lib", fast = "views/pll_core_ff.lib" }
model = ["tb/pll_observe_pkg.sv", "models/pll_core.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdc_shift.sdc"]

# ----------------------------------------------------------------------------
# Drivers and loads of the ports that the locked budgets leave out
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "clk_ref"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "clk_fabric"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "isp_clk_o"
load_ff = 4

# Scan ports in functional use, and functional ports while shifting
[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "s_axis_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "m_axi_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "ahb_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "irq"
modes   = ["shift"]
load_ff = 10

# ----------------------------------------------------------------------------
# gdc.toml    Sign-off configuration of the gdc level
# ----------------------------------------------------------------------------

include = "signoff/gdc.limits.toml"
design  = "design.json"

[files]
synth = "build/gdc/synth/gdc_top.v"
def   = "build/gdc/6_global_place.def"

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

# ----------------------------------------------------------------------------
# pdn.tcl    Core grid, SRAM connections and the PLL supply pair
# ----------------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD    -inst_pattern {.*}                -pin_pattern {^VDD$}    -power
add_global_connection -net VSS    -inst_pattern {.*}                -pin_pattern {^VSS$}    -ground
add_global_connection -net VDDPLL -inst_pattern "^${pll_instance}\$" -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern "^${pll_instance}\$" -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Strap pitch of M8 and M9 for 2.3 W/mm2 over the bank array:
#   current density     2.3 W/mm2 / 0.7 V            = 3.3 A/mm2 = 3.3e-6 A/um2
#   feed                bumps of each rail 50 um apart, points along the M9
#                       straps under each 16 um pad (equivalent radius 8 um)
#   spreading drop      j Rs / 2 (R^2 ln(R/a) - (R^2 - a^2) / 2), R = 50/sqrt(pi)
#                       = 28.2 um, a = 8 um:  1.05e-3 V per ohm/square
#   strap sheet         M8 and M9 at 0.4 ohm/square, W wide, one strap of each
#                       net every P: Rs = 0.4 P / W ohm/square
#   P = 8 um, W = 2 um  Rs = 1.6 ohm/square, 1.7 mV, 0.24 % of 0.7 V
# Straps of 1.6 um every 16 um met that estimate on paper but read 3.8% in
# the first drop analysis, since the bumps by the PLL and along the edges
# feed larger areas than the estimate's cell. At the kit's widest M8 and M9
# (2 um) every 8 um, two straps of each net lie under every pad.
#
# The SRAMs draw 1.5 mW each through their M4 stripes from the M5 straps
# that cross them. A macro is 8.36 um wide, so with M5 straps of each net
# every 10.8 um one 0.12 um strap carried a macro's current, and the macros
# were the worst points of the drop map. Every 5.4 um at 0.216 um, one or two
# straps of nearly twice the width cross each macro.
#
# M6 and M8 run the same way, so M7 straps lie under the M9 straps to join
# them.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5  -pitch $strap_pitch_m5  -offset [expr {$strap_pitch_m5 / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6  -pitch $strap_pitch_m6  -offset [expr {$strap_pitch_m6 / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7  -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The M5 straps cross each SRAM's M4 supply stripes
define_pdn_grid -name sram -macro -cells "^${sram_master}\$" -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# PLL supply pair
# ----------------------------------------------------------------------------

# VDDPLL and VSSPLL form a domain of their own over the PLL and its keep-out,
# so the core grid stops at the keep-out. Their straps join the PLL's M7
# stripes.
set pll      [$block findInst $pll_instance]
set pll_box  [$pll getBBox]
set keep     [um $pll_keepout]
set region   [odb::dbRegion_create $block pll_supply]
odb::dbBox_create $region [expr {[$pll_box xMin] - $keep}] [expr {[$pll_box yMin] - $keep}] \
                          [expr {[$pll_box xMax] + $keep}] [expr {[$pll_box yMax] + $keep}]
set_voltage_domain -name PLL -region pll_supply -power VDDPLL -ground VSSPLL

define_pdn_grid -name pll -voltage_domains PLL
add_pdn_stripe -grid pll -layer M8 -width $pll_strap_width -pitch $pll_strap_pitch -offset [expr {$pll_strap_pitch / 4}]
add_pdn_stripe -grid pll -layer M9 -width $pll_strap_width -pitch $pll_strap_pitch -offset [expr {$pll_strap_pitch / 4}]
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name pll_pins -macro -instances "^${pll_instance}\$" -voltage_domains PLL
add_pdn_connect -grid pll_pins -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

pdngen

source flow/bumps.tcl

save_stage

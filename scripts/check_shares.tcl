# ----------------------------------------------------------------------------
# check_shares.tcl    SLVT share and utilization of the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_IN_DB)

set block      [ord::get_db_block]
set slvt_limit $::env(SLVT_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no threshold choice and no function, so they
# count toward neither figure.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}

set cells       0
set slvt_cells  0
set cell_area   0.0
set macro_area  0.0
set other_cells 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in $physical_types} {
    incr other_cells
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
  }
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set slvt_share  [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set dbu2        [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts [format "check_shares: %d cells, %d SLVT, %d taps and fillers left out" $cells $slvt_cells $other_cells]
puts [format "check_shares: cells %.0f um2, macros %.0f um2, core %.0f um2" \
        [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}]]
puts [format "FIGURE slvt_share_pct %.1f" $slvt_share]
puts [format "FIGURE utilization_pct %.1f" $utilization]

# Utilization is derived by the flow, so it is only recorded against the
# starting target.
puts [format "check_shares: utilization %.1f %%, starting target %.0f %%" $utilization [expr {100 * $core_utilization}]]

if {$slvt_share > $slvt_limit} {
  puts [format "check_shares: FAIL SLVT share %.1f %% over the limit of %s %%" $slvt_share $slvt_limit]
  exit 1
}
puts "check_shares: passed"

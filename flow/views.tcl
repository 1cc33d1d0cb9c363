# ----------------------------------------------------------------------------
# views.tcl    Abstract, netlists and constraints for chip integration
# ----------------------------------------------------------------------------

source flow/load.tcl

read_tree_constraints

set out $::env(FLOW_OUT)
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both modes as timed after the tree, with the port budgets against the
# registers' mean clock arrival. The writer names the slow library in each
# driving cell, which a session at another corner lacks, so the name is
# taken out and the cell found in whichever library is loaded.
foreach mode {func shift} {
  write_sdc -mode $mode ${out}_$mode.sdc
  set handle [open ${out}_$mode.sdc]
  set text [read $handle]
  close $handle
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set handle [open ${out}_$mode.sdc w]
  puts -nonewline $handle $text
  close $handle
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps and fill carry no logic
write_verilog -remove_cells [concat $tap_master $fill_cells] $out.v

# Every cell with its supplies, for layout against schematic at the top
write_verilog -include_pwr_gnd ${out}_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole block, pins aside
write_abstract_lef -bloat_occupied_layers $out.lef

# The top joins each supply on the M9 straps under its bumps, so every supply
# pin of the abstract must have shapes there. Where the layout has no supply
# pin, the abstract takes all of that net's special wiring as the pin.
set handle [open $out.lef]
set straps [dict create VDD 0 VSS 0 VDDPLL 0 VSSPLL 0]
set pin ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
  if {[regexp {^  END } $line]} {
    set pin ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  } elseif {[dict exists $straps $pin] && $layer eq "M9" && [regexp {^\s+RECT } $line]} {
    dict incr straps $pin
  }
}
close $handle

set unpinned {}
dict for {name count} $straps {
  set layout_pins [llength [[$block findNet $name] getBTerms]]
  puts "views: $name $count M9 pin shapes in the abstract, $layout_pins pins in the layout"
  if {$count == 0} {
    lappend unpinned $name
  }
}
if {[llength $unpinned]} {
  file delete $out.lef
  error "views: no M9 pin shapes in the abstract for $unpinned"
}

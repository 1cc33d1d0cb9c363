# ----------------------------------------------------------------------------
# views.tcl    Abstract and netlists for chip integration
# ----------------------------------------------------------------------------

source flow/load.tcl

set out $::env(FLOW_OUT)
file mkdir [file dirname $out]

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

# The M8 straps join the supply pins for the abstract alone, so that the top
# sees both strap layers as pin shapes. The layout keeps its pins on M9.
set supplies {VDD VSS VDDPLL VSSPLL}
foreach name $supplies {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "views: the layout has no $name pin" }
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

write_abstract_lef -bloat_occupied_layers $out.lef

# The writer blocks every layer in use over the whole block. The straps are
# pin shapes, so M8 and M9 are taken out of the obstructions, and the top can
# route between the straps.
set handle [open $out.lef]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set kept {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^  (OBS|PIN \S+|END)} $line -> section]} {
    set layer ""
  }
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {$section eq "OBS" && $layer in {M8 M9}} continue
  lappend kept $line
}
set handle [open $out.lef w]
puts $handle [join $kept "\n"]
close $handle

# ----------------------------------------------------------------------------
# Abstract against the layout
# ----------------------------------------------------------------------------

# Shapes of each pin and of the obstructions, in database units
set shapes [dict create]
set owner  ""
foreach line $kept {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set owner $pin
  } elseif {[regexp {^  OBS$} $line]} {
    set owner OBS
  } elseif {[regexp {^  END} $line]} {
    set owner ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  } elseif {$owner ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $owner [list $layer [um $x1] [um $y1] [um $x2] [um $y2]]
  }
}

set faults {}

# Every pin of the layout, with its own shapes on its own layers
foreach term [$block getBTerms] {
  set name [$term getName]
  set expected {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  if {[lsort $expected] ne [lsort $found]} {
    lappend faults "pin $name has [llength $found] shapes in the abstract and [llength $expected] in the layout, or they differ"
  }
}
if {[dict size $shapes] != [llength [$block getBTerms]] + 1} {
  lappend faults "the abstract has [expr {[dict size $shapes] - 1}] pins, the layout [llength [$block getBTerms]]"
}

# Supplies on both strap layers
foreach name $supplies {
  set layers [lsort -unique [lmap shape [dict get $shapes $name] {lindex $shape 0}]]
  if {$layers ne {M8 M9}} {
    lappend faults "$name has pin shapes on [join $layers {, }] only"
  }
  puts "views: $name [llength [dict get $shapes $name]] pin shapes on [join $layers {, }]"
}

# The routing layers below the straps blocked over the whole block
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set blocked {}
foreach shape [dict get $shapes OBS] {
  if {[lrange $shape 1 end] eq $outline} {
    lappend blocked [lindex $shape 0]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend faults "$layer is not blocked over the whole block"
  }
}
foreach layer {M8 M9} {
  if {$layer in [lmap shape [dict get $shapes OBS] {lindex $shape 0}]} {
    lappend faults "$layer is still an obstruction"
  }
}
puts "views: obstructions over the whole block on [join [lsort -unique $blocked] {, }]"

if {[llength $faults]} {
  foreach fault $faults {
    puts "views: $fault"
  }
  file delete $out.lef
  error "views: the abstract differs from the layout"
}
puts "views: [llength [$block getBTerms]] pins of the abstract match the layout"

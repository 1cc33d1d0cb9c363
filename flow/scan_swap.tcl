# ----------------------------------------------------------------------------
# scan_swap.tcl    Flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, in the same threshold
# flavour. Both kinds drive QN alone, so the functional output keeps its
# polarity and a chain inverts its data at every stage.
proc scan_twin {master_name} {
  foreach {plain scan} $::scan_swap_map {
    if {[regexp "^${plain}(x\\d+)(_.*)\$" $master_name -> size flavour]} {
      set twin [[ord::get_db] findMaster ${scan}${size}${flavour}]
      if {$twin eq "NULL"} { error "scan_swap: no $scan$size$flavour for $master_name" }
      return $twin
    }
  }
  return ""
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  # The port may read nothing in the netlist yet
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set left    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_sequential $inst]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    dict incr left [$master getName]
    continue
  }

  set name [$inst getName]
  set box  [$inst getBBox]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient [$inst getOrient]
  $scan setLocation [$box xMin] [$box yMin]
  $scan setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} { error "scan_swap: [$twin getName] has no pin $pin" }
    $iterm connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
dict for {master count} $left {
  puts "scan_swap: $count $master left without a scan twin"
}

save_stage

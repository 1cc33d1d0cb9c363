# ----------------------------------------------------------------------------
# scan.tcl    Clock domains and synchronizer stages of the scan flops
# ----------------------------------------------------------------------------

# The instance pin or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc input_pins {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# port or to a macro pin
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } else {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Clock gates between a clock pin and its root, nearest the root first
proc clock_gates {iterm} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} break
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set gates [linsert $gates 0 [$inst getName]]
      set iterm $clock_pin
    } else {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} break
      set iterm [lindex $inputs 0]
    }
  }
  return $gates
}

# Domain of every scan flop, by the root of its clock
proc flop_domains {} {
  set roots [dict create $::pll_instance/clk_out core clk_fabric fabric clk_ref ref]
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue

    # Spare flip-flops have their clock pins tied and belong to no domain
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $roots $root]} {
      error "scan: [$inst getName] is clocked from '$root', which is no domain root"
    }
    dict set found [$inst getName] [dict get $roots $root]
  }
  return $found
}

# A flop whose data comes, within a few gates, from another domain's flop,
# an asynchronous input or the PLL is a synchronizer's first stage or a
# register that takes held data across. No chain may end on one, since the
# scan output would load a synchronizer.
proc first_stage {inst domains} {
  set own      [dict get $domains [$inst getName]]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      if {[$driver getTypeName] eq "dbBTerm"} {
        if {[$driver getName] in $::asynchronous_ports} { return 1 }
        continue
      }
      set source [$driver getInst]
      if {[$source getName] eq $::pll_instance} { return 1 }
      if {[dict exists $domains [$source getName]]} {
        if {[dict get $domains [$source getName]] ne $own} { return 1 }
        continue
      }
      if {[[$source getMaster] isBlock] || [is_sequential $source]} continue
      foreach pin [input_pins $source] { lappend next [$pin getNet] }
    }
    set frontier $next
  }
  return 0
}

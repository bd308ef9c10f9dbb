# Port at the root of a pin's fan-in tree through buffers, inverters and
# clock gates, or an empty string where other logic drives the pin.
proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set cell [$driver getInst]
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set gate_clock [$cell findITerm CLK]
    if {[[$cell getMaster] getName] in $::scan_clock_gates && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set ::scan_clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

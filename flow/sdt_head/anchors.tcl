# ANCHORED REGISTERS
# After global placement, two sets of registers move to positions that this
# script sets, and detailed placement then only legalises them:
# - the registers on the deficit and density SRAMs' outputs, each in the
#   second row outside the macro's pin edge, under its output pin, so that
#   the read path is the macro's own pin, a short wire and the register;
# - the pixel input's skid buffer and ready register, beside their pins on
#   the west edge, so that the 1.5 ns left inside the chip for the pixel
#   port at 135 MHz holds the top's buffer, the wire and the flop.
# The flow sources this inside a procedure, and the procedures below share
# these variables.
global anchor_block anchor_dbu anchor_core anchor_row anchor_early_macros
set anchor_block [ord::get_db_block]
set anchor_dbu [$anchor_block getDbUnitsPerMicron]
set anchor_core [$anchor_block getCoreArea]
set anchor_row [expr {round(3.78 * $anchor_dbu)}]
set anchor_early_macros {u_deficit_integrator.* u_front_end.u_density.*}

proc anchor_place {inst x y} {
  set master [$inst getMaster]
  set core $::anchor_core
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc anchor_is_register {inst} {
  return [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
}

# Buffers and pairs of inverters that timing-driven placement put between
# an SRAM output and its register come out, chains of them too, and their
# loads join the SRAM's output net.
proc anchor_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc anchor_remove {inst} {
  set output [anchor_output $inst]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

proc anchor_move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc anchor_unbuffer {net} {
  while 1 {
    set changed 0
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    foreach cell $loads {
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        anchor_move_loads [anchor_output $cell] $net
        anchor_remove $cell
        incr ::anchor_unbuffered
        set changed 1
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        # Only an inverter whose every load is an inverter goes, with them.
        set middle [anchor_output $cell]
        set seconds [lmap load [$middle getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
        if {![llength $seconds]} {
          continue
        }
        set pairs 1
        foreach second $seconds {
          if {![regexp {^sg13g2_inv_} [[$second getMaster] getName]]} {
            set pairs 0
          }
        }
        if {!$pairs} {
          continue
        }
        foreach second $seconds {
          anchor_move_loads [anchor_output $second] $net
          anchor_remove $second
          incr ::anchor_unbuffered
        }
        anchor_remove $cell
        incr ::anchor_unbuffered
        set changed 1
      }
    }
    if {!$changed} {
      return
    }
  }
}

# SRAM OUTPUT REGISTERS
set anchored 0
set ::anchor_unbuffered 0
set anchor_macros [lmap inst [$anchor_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $anchor_macros {
  set early 0
  foreach pattern $anchor_early_macros {
    if {[string match $pattern [$inst getName]]} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    anchor_unbuffer [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {$pin_y < $middle_y ? [$box yMin] - 1.5 * $anchor_row : [$box yMax] + 1.5 * $anchor_row}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [anchor_is_register $register]} {
        anchor_place $register $pin_x $y
        incr count
      }
    }
  }
  if {$count != 32} {
    foreach iterm [$inst getITerms] {
      if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? \
          "[[$load getInst] getName] ([[[$load getInst] getMaster] getName])" : [continue]}}]
        utl::report "  [[$iterm getMTerm] getName]: $loads"
      }
    }
    utl::error FLW 950 "Found $count registers on the outputs of [$inst getName], not 32."
  }
  incr anchored $count
  utl::info FLW 951 "Anchored $count output registers of [$inst getName]."
}

# PIXEL INPUT
# Each register goes level with the pin it serves, the skid and ready
# registers in the first column from the core's west edge and the main
# registers in the second.
proc anchor_pin_y {name} {
  set bterm [$::anchor_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "No port $name."
  }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pixel_count 0
set pixel_registers {}
set column [expr {round(17.28 * $anchor_dbu)}]
foreach inst [$anchor_block getInsts] {
  set name [$inst getName]
  if {![string match u_pixel_in.* $name] || ![anchor_is_register $inst]} {
    continue
  }
  if {[regexp {^u_pixel_in\.(skid|main)_data\\\[([0-9]+)\\\]} $name -> kind bit]} {
    set port "pix_data\[$bit\]"
  } elseif {[regexp {^u_pixel_in\.(skid|main)_last} $name -> kind]} {
    set port pix_last
  } elseif {[regexp {^u_pixel_in\.(skid|main)_valid} $name -> kind]} {
    set port pix_valid
  } elseif {[regexp {^u_pixel_in\.ready_q} $name]} {
    set kind skid
    set port pix_ready
  } else {
    utl::error FLW 953 "Register $name of the pixel input has no anchor."
  }
  set x [expr {[$anchor_core xMin] + ($kind eq "skid" ? 0.5 : 1.5) * $column}]
  anchor_place $inst $x [anchor_pin_y $port]
  lappend pixel_registers $inst
  incr pixel_count
}

# A gate that drives one of these registers' data pins alone goes beside the
# register. Placed for its other inputs, such a gate can sit far inside the
# core, and the pixel path then runs out to it and back: pix_valid to
# main_valid, through a gate 260 um away, missed by 0.3 ps at 135 MHz.
set gate_count 0
foreach inst $pixel_registers {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || [anchor_is_register $gate] || [[$gate getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  anchor_place $gate [expr {[$box xMax] + [[$gate getMaster] getWidth] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr gate_count
}
if {$pixel_count != 37} {
  utl::error FLW 954 "Anchored $pixel_count registers of the pixel input, not 37."
}
utl::info FLW 955 "Anchored $anchored SRAM output registers, with $::anchor_unbuffered buffers and inverters taken out before them,\
  and $pixel_count pixel input registers, $gate_count of them with the gate that drives their data."

# PINS BY EDGE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Places pins along an edge from a start, the first at the start.
proc place_row {names edge start pitch} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer Metal3 -location [list $die_x0 [on_track $position 0.42]] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [on_track $position 0.42]] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list [on_track $position 0.48] $die_y0] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

set heads {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    set queue $inst
  } elseif {[$master isBlock]} {
    lappend heads $inst
  }
}

# WEST
# Level with each head's own pixel pins.
foreach head $heads {
  regexp {(\d+)$} [$head getName] -> index
  foreach iterm [$head getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match pix_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_row [list [string map [list pix_ pix${index}_] $pin]] west $y 0
  }
}

# EAST
# Events beside the queue, AHB-Lite with the core clock and reset at
# mid-height.
set pitch [expr {7 * 0.42}]
set events [ports_matching {evt_*}]
set queue_box [$queue getBBox]
set event_centre [expr {([$queue_box yMin] + [$queue_box yMax]) / 2.0 / $dbu}]
place_row $events east [expr {$event_centre - [llength $events] * $pitch / 2}] $pitch

set fabric [concat hclk hresetn [ports_matching {ahb_*}]]
set middle [expr {($die_y0 + $die_y1) / 2}]
place_row $fabric east $middle $pitch
place_row {clk rst_n} east [expr {$middle - 10 * $pitch}] $pitch

# SOUTH
# Each head's chains first, then the top's own, the test controls, the TAP
# and the boundary-scan register, spread east from below the partitions.
set test {}
foreach scan_in [ports_matching {scan_in*}] {
  lappend test $scan_in [string map {scan_in scan_out} $scan_in]
}
lappend test test_mode scan_en tck tms tdi trst_n tdo tdo_en {*}[ports_matching {bsr_*}]
set south_x1 [expr {$die_x1 - 20.0}]
set south_x0 [expr {$south_x1 - 640.0}]
set south_pitch [expr {floor(($south_x1 - $south_x0) / [llength $test] / 0.48) * 0.48}]
place_row $test south $south_x0 $south_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "Port [$bterm getName] has no edge."
  }
}

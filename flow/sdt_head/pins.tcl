# PINS BY EDGE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set pin_layer Metal3
set track 0.42
set edge_reach 50.0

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

# Stretches of an edge that no macro or halo within reach of it covers.
proc free_spans {edge_x} {
  upvar dbu dbu core_y0 core_y0 core_y1 core_y1 edge_reach edge_reach
  set covered {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getInstance] eq "NULL"} {
      continue
    }
    if {[$box xMin] / $dbu - $edge_reach < $edge_x && [$box xMax] / $dbu + $edge_reach > $edge_x} {
      lappend covered [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set spans {}
  set start $core_y0
  foreach interval [lsort -real -index 0 $covered] {
    lassign $interval low high
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $core_y1} {
    lappend spans [list $start $core_y1]
  }
  return $spans
}

proc place_group {names x y pitch} {
  upvar pin_layer pin_layer track track
  foreach name $names {
    set y_track [expr {round($y / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y_track] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# WEST
# Just north of the density SRAM, where the pixel input sits.
set pixel [ports_matching {pix_*}]
set west_span [lindex [free_spans $die_x0] 0]
place_group $pixel $die_x0 [expr {[lindex $west_span 0] + 10.0}] [expr {6 * $track}]

# EAST
# From north to south in the order of the top's units beside them: events,
# host, clock and reset, BIST and test. Each chain's two ports are neighbours.
set test {test_mode scan_en}
foreach scan_in [ports_matching {scan_in*}] {
  lappend test $scan_in [string map {scan_in scan_out} $scan_in]
}
set east_groups [list \
  $test \
  [ports_matching {mbist_*}] \
  {clk rst_n} \
  [ports_matching {host_*}] \
  [ports_matching {evt_*}]]

set east_span {0 0}
foreach span [free_spans $die_x1] {
  if {[lindex $span 1] - [lindex $span 0] > [lindex $east_span 1] - [lindex $east_span 0]} {
    set east_span $span
  }
}
lassign $east_span east_low east_high
set gap_slots 8
set pin_count [llength [concat {*}$east_groups]]
set slots [expr {$pin_count + $gap_slots * ([llength $east_groups] - 1)}]
set pitch [expr {floor(($east_high - $east_low - 20.0) / $slots / $track) * $track}]
if {$pitch < 4 * $track} {
  utl::error FLW 907 "East edge too short for $pin_count pins."
}
set y [expr {$east_low + 10.0}]
foreach group $east_groups {
  place_group $group $die_x1 $y $pitch
  set y [expr {$y + ([llength $group] + $gap_slots) * $pitch}]
}

# Every port must have found its edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 908 "Port [$bterm getName] has no edge."
  }
}

# SPARE GROUPS
# The top's flops stand in a few clusters of the east column, so groups go
# where the flops are: each new group covers the most flops still without
# one, until every flop has a group within reach. The reach leaves 20 um of
# the 150 um for legalization and the group's own size. A group is a scan
# flop on clk and a buffer, three gates and two tie cells beside it, with
# every input tied, so that a metal-only change can take it up.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach 130.0

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match sg13g2_*df* [$master getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# COVER
set centres {}
set open $flops
while {$open ne {}} {
  set best {}
  set best_count 0
  foreach candidate $open {
    lassign $candidate cx cy
    set count 0
    foreach flop $open {
      lassign $flop x y
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }

  # The group goes to the middle of the flops that it covers.
  lassign $best cx cy
  set covered {}
  set rest {}
  foreach flop $open {
    lassign $flop x y
    if {hypot($x - $cx, $y - $cy) <= $reach} {
      lappend covered $flop
    } else {
      lappend rest $flop
    }
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap flop $covered {lindex $flop 0}]] / [llength $covered]}]
  set my [expr {[tcl::mathop::+ {*}[lmap flop $covered {lindex $flop 1}]] / [llength $covered]}]
  set far 0
  foreach flop $covered {
    lassign $flop x y
    if {hypot($x - $mx, $y - $my) > $reach} {
      set far 1
    }
  }
  lappend centres [expr {$far ? [list $cx $cy] : [list $mx $my]}]
  set open $rest
}

# CELLS
# Lower row: the flop. Upper row: the rest from west to east. Detailed
# placement then moves each cell to the nearest free sites.
set flop_master sg13g2_sdfrbpq_1
set upper_row {
  buffer sg13g2_buf_2
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inverter sg13g2_inv_2
  tie_low sg13g2_tielo
  tie_high sg13g2_tiehi
}

# Pins on each tie cell, at most eight a net.
set tied_low {flop D flop SCD flop SCE buffer A nor A nor B inverter A}
set tied_high {flop RESET_B nand A nand B}

set clock_net [[$block findBTerm clk] getNet]
set row_height 3.78
set index 0
foreach centre $centres {
  lassign $centre cx cy
  set name spare_$index
  set cells [dict create]
  set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${name}_flop]
  $flop setLocation [expr {round(($cx - 8.4) * $dbu)}] [expr {round(($cy - $row_height) * $dbu)}]
  $flop setPlacementStatus PLACED
  dict set cells flop $flop
  set x [expr {$cx - 8.4}]
  foreach {role master_name} $upper_row {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] / $dbu}]
    dict set cells $role $inst
  }

  # TIES AND CLOCK
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [[dict get $cells tie_low] findITerm L_LO] connect $low
  [[dict get $cells tie_high] findITerm L_HI] connect $high
  foreach {role pin} $tied_low {
    [[dict get $cells $role] findITerm $pin] connect $low
  }
  foreach {role pin} $tied_high {
    [[dict get $cells $role] findITerm $pin] connect $high
  }
  [$flop findITerm CLK] connect $clock_net

  # The tree builder refuses a flop under dont_touch, so the flop gets it
  # once the tree stands (post_cts.tcl).
  dict for {role inst} $cells {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
global_connect
detailed_placement

set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
utl::info FLW 931 [format "%d spare groups for %d flops, %.0f um2, %.2f%% of the cell area." \
  $index [llength $flops] $spare_area [expr {100.0 * $spare_area / $cell_area}]]

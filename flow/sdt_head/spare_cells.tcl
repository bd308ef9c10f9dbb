# SPARE GROUPS
# Each site that the floorplan reserved (region spare_N under a blockage of
# the same outline) gets its group before the tree is built: a scan flop on
# clk in the lower row, and a buffer, four gates and the group's two tie cells
# in the upper row. Every input is tied, so each group waits for a metal-only
# change.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 921 "No row starts at y = $y."
}

# Lower row: the flop alone. Upper row: cells from west to east.
set flop_master sg13g2_sdfrbpq_1
set upper_row {
  buffer sg13g2_buf_2
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inverter sg13g2_inv_2
  mux sg13g2_mux2_1
  tie_low sg13g2_tielo
  tie_high sg13g2_tiehi
}

# Pins on each tie cell, at most eight a net.
set tied_low {flop D flop SCD flop SCE buffer A nor A nor B inverter A}
set tied_high {flop RESET_B nand A nand B mux A0 mux A1 mux S}

set groups 0
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match spare_* $name]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]

  foreach blockage [$block getBlockages] {
    set outline [$blockage getBBox]
    if {[$outline xMin] == $x0 && [$outline yMin] == $y0 && [$outline xMax] == $x1 && \
        [$outline yMax] == [$box yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }

  set cells [dict create]
  set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${name}_flop]
  $flop setOrient [spare_row_orient $y0]
  $flop setLocation $x0 $y0
  $flop setPlacementStatus FIRM
  dict set cells flop $flop

  set y [expr {$y0 + round(3.78 * $dbu)}]
  set x $x0
  foreach {role master_name} $upper_row {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient [spare_row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    dict set cells $role $inst
  }
  if {$x > $x1} {
    utl::error FLW 922 "Spare group $name is wider than its site."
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
  incr groups
}
global_connect

utl::info FLW 923 "$groups spare groups placed."

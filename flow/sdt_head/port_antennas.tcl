# PORT ANTENNA DIODES
# Every input pin but the clock gets a diode in the row beside it. The
# partition's own wire from a pin to its first gate can take most of the
# antenna ratio on its own, and a net that the top brings in from afar on a
# higher metal would break the rule at that gate. With the diode inside,
# the pin shows its diffusion area to the top as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {[$box xMax] <= [$core xMin]} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - [$diode_master getWidth]}]
  }
  set diode [odb::dbInst_create $block $diode_master port_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  incr diodes
}
global_connect
detailed_placement
check_placement
utl::info FLW 981 "$diodes diodes beside the input pins."

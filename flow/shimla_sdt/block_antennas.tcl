# PARTITION ANTENNA DIODES
# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the rule in the GDS while the router's own check
# passes. Each partition input gets a diode beside its pin, just outside
# the edge that the pin stands on, and each gate that a partition drives
# gets one beside it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  upvar block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master antenna_block_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  incr diodes
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set outline [$inst getBBox]
  set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {[$box xMax] < $middle ? [$outline xMin] - round(3 * $dbu) : [$outline xMax] + round(2 * $dbu)}]
      add_diode $net $x [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 951 "$diodes diodes at the partitions' pins and the gates they drive."

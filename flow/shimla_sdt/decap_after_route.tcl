# DECAP AFTER ANTENNA REPAIR
# The router's antenna repair puts its diodes where decap stood and closes
# the rest of each gap with fill cells, which can leave a gap wide enough for
# decap without any. Those fill cells go, each such gap gets decap, largest
# first, and the router runs once more. The top routes nothing on Metal1, so
# the new cells meet only the pins around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spots {}
foreach inst [$block getInsts] {
  if {[string match FILLER_ANT* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend spots [list [$box yMin] [$box xMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Cell edges by row, and the rows' own ends.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box dy] == $row_height} {
    dict lappend edges [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
}

set gaps [dict create]
foreach spot $spots {
  lassign $spot y x orient
  set low -1
  set high -1
  foreach span [dict get $row_ends $y] {
    lassign $span row_low row_high
    if {$x >= $row_low && $x < $row_high} {
      set low $row_low
      set high $row_high
    }
  }
  foreach span [dict get $edges $y] {
    lassign $span cell_low cell_high
    if {$cell_high <= $x && $cell_high > $low} {
      set low $cell_high
    }
    if {$cell_low > $x && $cell_low < $high} {
      set high $cell_low
    }
  }
  dict set gaps [list $y $low $high] $orient
}

set decaps {sg13g2_decap_8 sg13g2_decap_4}
set placed 0
dict for {gap orient} $gaps {
  lassign $gap y low high
  set x $low
  foreach name $decaps {
    set master [$db findMaster $name]
    while {$x + [$master getWidth] <= $high} {
      set inst [odb::dbInst_create $block $master DECAP_ROUTED_[incr placed]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
    }
  }
}
utl::info FLW 961 "[llength $spots] fill cells of the antenna repair taken out, $placed decap cells in [dict size $gaps] gaps."

if {$placed > 0} {
  global_connect
  detailed_route {*}$::all_args
}

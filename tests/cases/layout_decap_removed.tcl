# The decap cells of the lowest row that holds any go, and fill cells take
# their sites, so that row's gaps hold no decap.
set block [ord::get_db_block]
set lowest {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    set y [[$inst getBBox] yMin]
    if {$lowest eq {} || $y < $lowest} {
      set lowest $y
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] == $lowest} {
    odb::dbInst_destroy $inst
  }
}
filler_placement sg13g2_fill_1

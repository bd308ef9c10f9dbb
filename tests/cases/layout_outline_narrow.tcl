# The core cut back by 130 sites on the east, to the outline before freeze.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - 130}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}

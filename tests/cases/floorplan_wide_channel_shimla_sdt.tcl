# u_head0 moves 15 um north, which widens the channel above u_head1 to 33.9 um.
set block [ord::get_db_block]
set head [$block findInst u_head0]
lassign [$head getLocation] x y
$head setPlacementStatus PLACED
$head setLocation $x [expr {$y + 15 * [$block getDbUnitsPerMicron]}]

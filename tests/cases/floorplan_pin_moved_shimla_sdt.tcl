# evt_valid moves from the east edge to the west edge at mid-height.
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm evt_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]

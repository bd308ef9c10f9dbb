set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set row_height 3.78

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# The copies of the hardened partition stand in one column near the west
# edge, u_head0 at the north, five rows apart. Each keeps its outline's
# orientation, so its pixel pins face the west edge. The column stands one
# strap pitch in from the core's west edge: that strip holds a buffer for
# each pixel port, and a VDD and a VSS strap of the top's grid on the
# partitions' own pitch.
source [file join [file dirname [info script]] .. sdt_head strap_grid.tcl]
set heads {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_1P_256x48_* [$master getName]]} {
    set queue $inst
  } elseif {[$master isBlock]} {
    lappend heads $inst
  }
}
set heads [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $heads]
if {[llength $heads] != 4 || $queue eq {}} {
  utl::error FLW 921 "Expected four partitions and the queue SRAM."
}

set channel [expr {5 * $row_height}]
set head_height [expr {[[[lindex $heads 0] getMaster] getHeight] / $dbu}]
set head_width [expr {[[[lindex $heads 0] getMaster] getWidth] / $dbu}]
set column_x0 [expr {$core_x0 + $::strap_pitch}]
set column_x1 [expr {$column_x0 + $head_width}]
set y [expr {$core_y1 - $head_height}]
foreach head $heads {
  place_fixed $head $column_x0 $y R0
  set y [expr {$y - $head_height - $channel}]
}

# ROWS
# Rows east of the column hold the top's logic. In the strip, rows stand
# only beside each partition's pixel pins, 20 um beyond them either way,
# and none run under the partitions or through the channels between them.
set band_margin 20.0
set bands {}
foreach head $heads {
  set low 1e9
  set high -1e9
  foreach iterm [$head getITerms] {
    if {[string match pix_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin] / $dbu)}]
      set high [expr {max($high, [$box yMax] / $dbu)}]
    }
  }
  lappend bands [list [expr {$low - $band_margin}] [expr {$high + $band_margin}]]
}

foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row

  set east [expr {int(ceil(($column_x1 * $dbu - $row_x) / double($site_width)))}]
  odb::dbRow_create $block $name $site [expr {$row_x + $east * $site_width}] $row_y $orient HORIZONTAL \
    [expr {$sites - $east}] $site_width
  foreach band $bands {
    lassign $band low high
    if {$row_y / $dbu >= $low && ($row_y / $dbu) + $row_height <= $high} {
      set west [expr {int(floor(($column_x0 * $dbu - $row_x) / double($site_width)))}]
      odb::dbRow_create $block ${name}_strip $site $row_x $row_y $orient HORIZONTAL $west $site_width
    }
  }
}

# Cells stay out of the channels between the partitions.
foreach upper [lrange $heads 0 end-1] lower [lrange $heads 1 end] {
  set top [expr {[[$upper getBBox] yMin] / $dbu}]
  set bottom [expr {[[$lower getBBox] yMax] / $dbu}]
  create_blockage -region [list $column_x0 $bottom $column_x1 $top]
}

# QUEUE
# Turned a quarter, so that its pins (the LEF's bottom edge) face east into
# the column's logic, and set against the partitions beside the event pins,
# two thirds of the way up.
set queue_gap 10.08
set queue_width [expr {[[$queue getMaster] getHeight] / $dbu}]
set queue_height [expr {[[$queue getMaster] getWidth] / $dbu}]
set ::event_height [expr {$core_y0 + 2.0 * ($core_y1 - $core_y0) / 3.0}]
set queue_x [expr {$column_x1 + $queue_gap}]
set queue_y [expr {$core_y0 + round(($::event_height - $queue_height / 2 - $core_y0) / $row_height) * $row_height}]
place_fixed $queue $queue_x $queue_y R90

set pin_halo 20.0
set side_halo 10.0
create_blockage -inst [$queue getName] -region [list \
  $column_x1 [expr {$queue_y - $side_halo}] \
  [expr {$queue_x + $queue_width + $pin_halo}] [expr {$queue_y + $queue_height + $side_halo}]]

set ::scan_clocks {clk hclk}
source [file join [file dirname [info script]] .. sdt_head scan_replace.tcl]

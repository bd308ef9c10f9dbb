# SPARE GROUP SITES
# Each group (a scan flop, a buffer and four small gates) takes two rows of
# 16.8 um. We reserve the sites now and fill them once the layout is final.
# Groups start on a 200 um grid, which leaves every point within 141 um of
# one, and more are added wherever the macros pushed a group away.
namespace eval spare {
  variable block [ord::get_db_block]
  variable dbu [expr {double([$block getDbUnitsPerMicron])}]
  variable site_width 0.48
  variable row_height 3.78
  variable group_width 16.8
  variable group_height [expr {2 * $row_height}]
  variable reach 150.0
  variable grid_pitch 200.0
  variable core {}
  variable obstacles {}
  variable sites {}

  proc microns {box} {
    variable dbu
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }

  # Group outline on the site and row grid, centred near (x, y).
  proc outline {x y} {
    variable core
    variable site_width
    variable row_height
    variable group_width
    variable group_height
    lassign $core core_x0 core_y0
    set x0 [expr {$core_x0 + round(($x - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + round(($y - $group_height / 2 - $core_y0) / $row_height) * $row_height}]
    return [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
  }

  proc free {box} {
    variable core
    variable obstacles
    lassign $box x0 y0 x1 y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      return 0
    }
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
        return 0
      }
    }
    return 1
  }

  # Nearest free outline, searched on growing squares around (x, y).
  proc add {x y} {
    variable obstacles
    variable sites
    for {set radius 0} {$radius <= 400} {incr radius 5} {
      set best {}
      set best_distance 1e9
      for {set step -$radius} {$step <= $radius} {incr step 5} {
        foreach side [list -$radius $radius] {
          foreach {px py} [list [expr {$x + $step}] [expr {$y + $side}] \
                                [expr {$x + $side}] [expr {$y + $step}]] {
            set box [outline $px $py]
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance && [free $box]} {
              set best $box
              set best_distance $distance
            }
          }
        }
      }
      if {$best ne {}} {
        lappend sites $best
        lappend obstacles $best
        return
      }
    }
    utl::warn FLW 903 "No room for a spare group near $x $y."
  }

  proc nearest {x y} {
    variable sites
    set nearest 1e9
    foreach site $sites {
      lassign $site x0 y0 x1 y1
      set nearest [expr {min($nearest, hypot($x - ($x0 + $x1) / 2, $y - ($y0 + $y1) / 2))}]
    }
    return $nearest
  }
}

set spare::core [spare::microns [$spare::block getCoreArea]]
foreach inst [$spare::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spare::obstacles [spare::microns [$inst getBBox]]
  }
}
foreach blockage [$spare::block getBlockages] {
  if {![$blockage isSoft]} {
    lappend spare::obstacles [spare::microns [$blockage getBBox]]
  }
}

# GRID
# Over the free part of the core: at the top that is the east column.
lassign $spare::core core_x0 core_y0 core_x1 core_y1
set free_x0 $core_x1
set free_y0 $core_y1
set free_x1 $core_x0
set free_y1 $core_y0
for {set y [expr {$core_y0 + 5}]} {$y < $core_y1} {set y [expr {$y + 10}]} {
  for {set x [expr {$core_x0 + 5}]} {$x < $core_x1} {set x [expr {$x + 10}]} {
    if {[spare::free [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]]]} {
      set free_x0 [expr {min($free_x0, $x - 5)}]
      set free_y0 [expr {min($free_y0, $y - 5)}]
      set free_x1 [expr {max($free_x1, $x + 5)}]
      set free_y1 [expr {max($free_y1, $y + 5)}]
    }
  }
}
set columns [expr {int(ceil(($free_x1 - $free_x0) / $spare::grid_pitch))}]
set rows [expr {int(ceil(($free_y1 - $free_y0) / $spare::grid_pitch))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    spare::add [expr {$free_x0 + ($i + 0.5) * ($free_x1 - $free_x0) / $columns}] \
      [expr {$free_y0 + ($j + 0.5) * ($free_y1 - $free_y0) / $rows}]
  }
}

# COVERAGE
# Every free point of the core on a 10 um raster must lie within reach of a
# group's centre, less half a group's diagonal.
set limit [expr {$spare::reach - hypot($spare::group_width, $spare::group_height) / 2}]
for {set y [expr {$core_y0 + 5}]} {$y < $core_y1} {set y [expr {$y + 10}]} {
  for {set x [expr {$core_x0 + 5}]} {$x < $core_x1} {set x [expr {$x + 10}]} {
    set point [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]]
    if {[spare::free $point] && [spare::nearest $x $y] > $limit} {
      spare::add $x $y
    }
  }
}

# RESERVATION
# A hard blockage keeps each site free, and a region of the same outline
# names it for the spare insertion later.
set index 0
foreach site $spare::sites {
  create_blockage -region $site
  set region [odb::dbRegion_create $spare::block spare_$index]
  lassign $site x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $spare::dbu)}] [expr {round($y0 * $spare::dbu)}] \
    [expr {round($x1 * $spare::dbu)}] [expr {round($y1 * $spare::dbu)}]
  incr index
}

set cell_area 0.0
foreach inst [$spare::block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $spare::dbu / $spare::dbu}]
  }
}
set spare_area [expr {$index * $spare::group_width * $spare::group_height}]
utl::info FLW 902 [format "%d spare groups, %.0f um2, %.2f%% of the cell area." \
  $index $spare_area [expr {100.0 * $spare_area / $cell_area}]]

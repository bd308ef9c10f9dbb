# TOPMETAL2 GRID
# The grid generator draws TopMetal2 only east-west, so the north-south
# straps, the margin buses and their vias are drawn here.
source [file join [file dirname [info script]] .. sdt_head strap_grid.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

# MARGINS
# From the core outwards: 4 um clear, the VSS bus on TopMetal1 across the
# whole margin, and over its outer part the VDD bus on TopMetal2, which the
# VSS straps stop 6 um short of.
set edge_clear 4.0
set inner_band 30.0
set strap_stop 6.0
set pad_width 24.0
set pad_clear 6.0

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
dict for {name net} $nets {
  set wire [odb::dbSWire_create $net ROUTED]
  dict set wires $name $wire
}

proc draw {net_name layer x0 y0 x1 y1} {
  upvar wires wires dbu dbu
  odb::dbSBox_create [dict get $wires $net_name] $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
  return [list $x0 $y0 $x1 $y1]
}

# TAPS
set taps [dict create VDD {} VSS {}]
set source [open [file join [file dirname [info script]] taps.toml]]
foreach line [split [read $source] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net_name]} {
    set current $net_name
  }
  foreach {-> x y} [regexp -all -inline {\["TopMetal2", ([\d.]+), ([\d.]+)\]} $line] {
    dict lappend taps $current [list $x $y]
  }
}
close $source

# A bus wider than 30 um would need slits (Slt.c), so each is at most 28 um
# wide: the VDD bus keeps to the die edge and the VSS bus under it is drawn
# as two bands, one at each side of the margin.
set bus_width 28.0
set south_vss [list [expr {$die_y0 + $edge_clear}] [expr {$core_y0 - $edge_clear}]]
set north_vss [list [expr {$core_y1 + $edge_clear}] [expr {$die_y1 - $edge_clear}]]
set south_vdd [list [expr {$die_y0 + $edge_clear}] [expr {min($core_y0 - $inner_band, $die_y0 + $edge_clear + $bus_width)}]]
set north_vdd [list [expr {max($core_y1 + $inner_band, $die_y1 - $edge_clear - $bus_width)}] [expr {$die_y1 - $edge_clear}]]
set vss_bottom [expr {$core_y0 - $inner_band + $strap_stop}]
set vss_top [expr {$core_y1 + $inner_band - $strap_stop}]

# TopMetal1 shapes of each net, for the vias.
set landing [dict create VDD {} VSS {}]
foreach band [list $south_vss $north_vss] {
  lassign $band y0 y1
  foreach {low high} [list $y0 [expr {min($y1, $y0 + $bus_width)}] [expr {max($y0, $y1 - $bus_width)}] $y1] {
    dict lappend landing VSS [draw VSS $topmetal1 [expr {$die_x0 + $edge_clear}] $low [expr {$die_x1 - $edge_clear}] $high]
  }
}

# VSS pads in gaps of the VDD bus, reaching up to their strap.
set upper [dict create VDD {} VSS {}]
foreach band [list $south_vdd $north_vdd] {
  lassign $band y0 y1
  set start [expr {$die_x0 + $edge_clear}]
  foreach tap [lsort -real -index 0 [dict get $taps VSS]] {
    lassign $tap x y
    if {$y < $y0 || $y > $y1} {
      continue
    }
    draw VDD $topmetal2 $start $y0 [expr {$x - $pad_width / 2 - $pad_clear}] $y1
    if {$y0 < $core_y0} {
      dict lappend upper VSS [draw VSS $topmetal2 [expr {$x - $pad_width / 2}] $y0 [expr {$x + $pad_width / 2}] $vss_bottom]
    } else {
      dict lappend upper VSS [draw VSS $topmetal2 [expr {$x - $pad_width / 2}] $vss_top [expr {$x + $pad_width / 2}] $y1]
    }
    set start [expr {$x + $pad_width / 2 + $pad_clear}]
  }
  draw VDD $topmetal2 $start $y0 [expr {$die_x1 - $edge_clear}] $y1
}

# PARTITION PINS
# Their TopMetal1 straps give the columns of the TopMetal2 straps.
set columns [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 926 "[$inst getName] is turned; its pins are read unturned."
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach name {VDD VSS} {
    set spans {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $topmetal1} {
          continue
        }
        set rect [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        lassign $rect x0 y0 x1 y1
        set key [list $x0 $x1]
        set low $y0
        set high $y1
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set spans $key [list $low $high]
      }
    }
    dict for {key span} $spans {
      lassign $key x0 x1
      lassign $span y0 y1
      dict lappend landing $name [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
      dict lappend columns $name [expr {($x0 + $x1) / 2.0 / $dbu}]
    }
  }
}

# The column's own TopMetal1 straps, from the grid generator.
dict for {name net} $nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal1 && [$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
        set rect [list [expr {[$sbox xMin] / $dbu}] [expr {[$sbox yMin] / $dbu}] \
          [expr {[$sbox xMax] / $dbu}] [expr {[$sbox yMax] / $dbu}]]
        if {$rect ni [dict get $landing $name]} {
          dict lappend landing $name $rect
        }
      }
    }
  }
}

# STRAPS
# One pitch for the whole die, checked against the partitions' pins.
set half [expr {$::strap_width / 2}]
foreach name {VDD VSS} {
  set offset [expr {$core_x0 + $::strap_offset + ($name eq "VSS" ? $::strap_pitch / 2 : 0)}]
  foreach x [lsort -unique -real [dict get $columns $name]] {
    set steps [expr {($x - $offset) / $::strap_pitch}]
    if {abs($steps - round($steps)) > 0.001} {
      utl::error FLW 923 "Partition $name strap at $x um is off the shared pitch."
    }
  }
  for {set x $offset} {$x + $half < $core_x1} {set x [expr {$x + $::strap_pitch}]} {
    if {$name eq "VDD"} {
      dict lappend upper VDD [draw VDD $topmetal2 [expr {$x - $half}] [lindex $south_vdd 0] [expr {$x + $half}] [lindex $north_vdd 1]]
    } else {
      dict lappend upper VSS [draw VSS $topmetal2 [expr {$x - $half}] $vss_bottom [expr {$x + $half}] $vss_top]
    }
  }
}

# Every tap must land on a TopMetal2 wire of its net.
dict for {name net} $nets {
  foreach tap [dict get $taps $name] {
    lassign $tap x y
    set on_wire 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal2 && \
            $x * $dbu >= [$sbox xMin] && $x * $dbu <= [$sbox xMax] && \
            $y * $dbu >= [$sbox yMin] && $y * $dbu <= [$sbox yMax]} {
          set on_wire 1
        }
      }
    }
    if {!$on_wire} {
      utl::error FLW 924 "$name tap at $x $y is on no TopMetal2 wire of its net."
    }
  }
}

# SUPPLY PINS
# Each tap becomes a pin of its net, 20 um square on TopMetal2, where the
# chip's grid lands.
set tap_size 20.0
dict for {name net} $nets {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach tap [dict get $taps $name] {
    lassign $tap x y
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 \
      [expr {round(($x - $tap_size / 2) * $dbu)}] [expr {round(($y - $tap_size / 2) * $dbu)}] \
      [expr {round(($x + $tap_size / 2) * $dbu)}] [expr {round(($y + $tap_size / 2) * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
}

# TOPVIA2
# A via array fills each overlap of a TopMetal2 and a TopMetal1 shape of one
# net; arrays of one size share one generated via.
set rule [$tech findViaGenerateRule viagen67]
set cut 0.9
set cut_pitch 1.96
set enclosure 0.55

proc via_array {columns rows} {
  upvar block block tech tech rule rule cut cut cut_pitch cut_pitch dbu dbu
  set name topvia2_${columns}x${rows}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [expr {round($cut * $dbu)}]
  $params setYCutSize [expr {round($cut * $dbu)}]
  $params setXCutSpacing [expr {round(($cut_pitch - $cut) * $dbu)}]
  $params setYCutSpacing [expr {round(($cut_pitch - $cut) * $dbu)}]
  $params setXBottomEnclosure 500
  $params setYBottomEnclosure 500
  $params setXTopEnclosure 550
  $params setYTopEnclosure 550
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

set via_count 0
foreach name {VDD VSS} {
  foreach top [dict get $upper $name] {
    lassign $top tx0 ty0 tx1 ty1
    foreach bottom [dict get $landing $name] {
      lassign $bottom bx0 by0 bx1 by1
      set x0 [expr {max($tx0, $bx0)}]
      set x1 [expr {min($tx1, $bx1)}]
      set y0 [expr {max($ty0, $by0)}]
      set y1 [expr {min($ty1, $by1)}]
      set cut_columns [expr {int(floor(($x1 - $x0 - 2 * $enclosure - $cut) / $cut_pitch)) + 1}]
      set cut_rows [expr {int(floor(($y1 - $y0 - 2 * $enclosure - $cut) / $cut_pitch)) + 1}]
      if {$cut_columns < 1 || $cut_rows < 1} {
        continue
      }
      set via [via_array $cut_columns $cut_rows]
      odb::dbSBox_create [dict get $wires $name] $via \
        [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}] STRIPE
      incr via_count
    }
  }
}
utl::info FLW 925 "TopMetal2 grid: $via_count TopVia2 arrays."

foreach name {VDD VSS} {
  check_power_grid -net $name
}

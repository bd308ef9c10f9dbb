set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# MACROS BY MASTER
set deficit {}
set density {}
set zone {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_IHPSG13_2P_512x32_* { lappend deficit $inst }
    RM_IHPSG13_1P_512x32_* { lappend density $inst }
    RM_IHPSG13_1P_64x64_* { lappend zone $inst }
  }
}
if {[llength $deficit] != 2 || [llength $density] != 1 || [llength $zone] != 1} {
  utl::error FLW 901 "Expected two deficit, one density and one zone SRAM."
}
set deficit [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $deficit]

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# NORTH ROW
# Both deficit SRAMs sit in the corners with their pins (the LEF's bottom
# edge) facing south into the logic band.
lassign [macro_size [lindex $deficit 0]] width height
place_sram [lindex $deficit 0] $core_x0 [expr {$core_y1 - $height}] R0
lassign [macro_size [lindex $deficit 1]] width height
place_sram [lindex $deficit 1] [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0

# SOUTH ROW
# Mirrored about x, so that the pins face north. The density SRAM takes the
# west corner next to the pixel input; the zone SRAM the east corner.
lassign [macro_size $density] width height
place_sram $density $core_x0 $core_y0 MX
lassign [macro_size $zone] width height
place_sram $zone [expr {$core_x1 - $width}] $core_y0 MX

# HALOS
# Cells stay 20 um clear of the pin edge, where every SRAM pin escapes on
# Metal2, and 10 um clear of the other edges.
set pin_halo 20.0
set side_halo 10.0
foreach inst [concat $deficit $density $zone] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu - $side_halo}]
  set x1 [expr {[$box xMax] / $dbu + $side_halo}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMin] / $dbu - $side_halo}]
    set y1 [expr {[$box yMax] / $dbu + $pin_halo}]
  } else {
    set y0 [expr {[$box yMin] / $dbu - $pin_halo}]
    set y1 [expr {[$box yMax] / $dbu + $side_halo}]
  }
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

# CHANNELS
# A gap under 100 um between two macros of one row is left to wires: cells
# placed there would only crowd its mouth.
set macros [concat $deficit $density $zone]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin]} {
      continue
    }
    set gap [expr {([$b xMin] - [$a xMax]) / $dbu}]
    set y0 [expr {max([$a yMin], [$b yMin]) / $dbu}]
    set y1 [expr {min([$a yMax], [$b yMax]) / $dbu}]
    if {$gap < 100.0 && $y1 > $y0} {
      create_blockage -soft -region [list [expr {[$a xMax] / $dbu}] $y0 [expr {[$b xMin] / $dbu}] $y1]
    }
  }
}

source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] spares.tcl]

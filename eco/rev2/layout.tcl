# METAL-ONLY ECO OF THE RELEASED TOP
# The routed 1.0 database takes the revision 2 logic through spare cells and
# one idle inverter. No cell is added, removed, moved or resized: pins leave
# their nets and join others, and the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ECO_CONNECTIONS)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CELLS TAKEN UP
# Each spare must still be tied off as placed, so that the ECO never runs
# twice over one database.
foreach name [concat $eco_spares $eco_reused] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO cell $name is not in the database."
  }
  $inst setDoNotTouch 0
}
foreach name $eco_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      utl::error FLW 961 "Spare pin $name/[[$iterm getMTerm] getName] is not tied off."
    }
    $net setDoNotTouch 0
  }
}

# NEW NETS
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 962 "Net $name is already in the database."
  }
  odb::dbNet_create $block $name
}

# RECONNECTION
# Every net that loses or gains a pin is routed again. Its guides keep below
# TopMetal1, so that the top metals and their vias keep their masks. The
# routing layers stay as the flow set them, since the router would route
# every net with wire above a lower top layer anew.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental
set touched [dict create]
foreach {inst_name pin_name net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 963 "ECO connection $inst_name/$pin_name to $net_name names nothing."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "$inst_name has no pin $pin_name."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTING
# Antennas on the new wires are cured with metal alone, since a diode would
# be a new cell.
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 965 "The ECO changed the number of cells from $cells_before to [llength [$block getInsts]]."
}

# RECORD
set report [open $::env(REPORTS_DIR)/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  }
  puts $report [format "%-32s %4d pins %9.1f um" $name [llength [$net getITerms]] $length]
}
close $report
utl::info FLW 966 "[dict size $touched] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

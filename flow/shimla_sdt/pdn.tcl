source [file join [file dirname [info script]] .. sdt_head strap_grid.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# COLUMN GRID
# The top's own rails rise to TopMetal1 straps on the partitions' pitch and
# offset, so that the TopMetal2 straps drawn over both continue unbroken.
# The partitions' obstructions keep these straps to the east column.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::strap_width -pitch $::strap_pitch \
  -offset $::strap_offset -spacing [expr {$::strap_pitch / 2.0 - $::strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# QUEUE GRID
# Turned a quarter, the queue's Metal4 supply pins run east-west, so the
# column's TopMetal1 straps cross them and land on them through Metal5.
set queue_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend queue_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name queue -macro -cells [lsort -unique $queue_masters] -grid_over_boundary \
  -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_connect -grid queue -layers {Metal4 TopMetal1}

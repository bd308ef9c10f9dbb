source [file join [file dirname [info script]] strap_grid.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps reach the boundary, where they become the pins that
# the top lands on. Metal5 carries supply only over the SRAMs: straps over
# the logic leave the rails beside them without room for their via stacks.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::strap_width -pitch $::strap_pitch \
  -offset [expr {$::strap_offset - $core_x}] -spacing [expr {$::strap_pitch / 2.0 - $::strap_width}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4 and the stock grid never
# reaches them. Metal5 straps across each macro pick them up and meet the
# TopMetal1 straps above.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 \
  -spacing 8.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

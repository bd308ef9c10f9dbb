# PARTITION VIEWS
# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output and hides hold misses at the top. The constraints lose
# their driving cells, which the timing model would count into every arc.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set source [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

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
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}

# The views hold test_mode at 0, as every functional mode does. With it free,
# the reset bypass of scan would reach every register from rst_n and set
# that port's arc.
puts $constraints "set_case_analysis 0 \[get_ports test_mode\]"
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed layout is extracted afresh, so each corner's view carries its
# wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/views_$corner.spef
write_spef $spef
read_spef $spef
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

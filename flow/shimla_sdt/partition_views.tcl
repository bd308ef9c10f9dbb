# PARTITION TIMING VIEWS FOR THE TOP
# One corner a session, from the partition's routed DEF as it hands it over,
# extracted here, and its own flow constraints.
set corner $::env(VIEW_CORNER)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The model would count the driving cell into every arc, so the constraints
# are copied without it, their own sources inlined.
proc copy_constraints {path channel} {
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*source\s+(flow/\S+)} $line -> inner]} {
      copy_constraints $inner $channel
    } elseif {![string match "set_driving_cell *" [string trim $line]]} {
      puts $channel $line
    }
  }
  close $source
}

cd $::env(PROJECT_ROOT)
set view_sdc $::env(VIEW_DIR)/sdt_head_$corner.sdc
set constraints [open $view_sdc w]
copy_constraints $::env(VIEW_CONSTRAINTS) $constraints

# The views hold test_mode at 0, as every functional mode does. With it free,
# rst_n would carry the scan reset bypass into every register of the
# partition, and the model would ask 3.5 ns of the top for a path that only
# test mode opens; the synchronizer alone then sets the arc. Both levels time
# the bypass in test mode against the shift period.
puts $constraints "set_case_analysis 0 \[get_ports test_mode\]"
close $constraints

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/sdt_head_$corner.spef
read_spef $::env(VIEW_DIR)/sdt_head_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sdt_head_$corner $::env(VIEW_DIR)/sdt_head_$corner.lib

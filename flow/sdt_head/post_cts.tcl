# Port budgets count from the clock tree, so the constraints are read again
# once the tree is built and setup and hold are repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The spare flops stayed free for the tree builder. Repair must not size or
# remove them now.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement

# Port budgets count from the clock tree, so the constraints are read again
# once the tree is built and setup and hold are repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

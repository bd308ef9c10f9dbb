# Port budgets count from the clock tree, so the constraints are read again
# once the tree is built, and setup and hold are repaired against them at
# both corners.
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

# PORT BUFFERS
# The placement's port buffering leaves out an input that it takes as quiet
# (bsr_tdo, the boundary register's return into the TDO mux). Every data
# input still meeting logic directly gets a buffer of its own.
foreach port [all_inputs -no_clocks] {
  set net [[ord::get_db_block] findNet [get_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [get_name $port]] -buffer_name port_buffer
  }
}

# Timing repair removes buffers on paths with slack to spare, these among
# them, so they are kept out of its reach.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] clock_balance.tcl]

# The delay stages moved the registers' mean arrival, which the port budgets
# count from.
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

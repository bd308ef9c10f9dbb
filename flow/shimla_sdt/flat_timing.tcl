# FLAT TIMING ACROSS THE HIERARCHY
# One mode and corner a session: the top's netlist linked with the
# partition's own, so that every path through a partition is timed to its
# registers rather than through its view. Each copy of the partition gets
# the partition's parasitics under its instance name.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_HEAD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design shimla_sdt

read_spef $::env(FLAT_TOP_SPEF)
set heads [lsort [lmap cell [get_cells u_head*] {get_name $cell}]]
foreach head $heads {
  read_spef -path $head $::env(FLAT_HEAD_SPEF)
}

# The mode's own constraints, read behind the tree. Their budgets then
# count from the mean arrival over the registers of both levels.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc flow/constraints/shimla_sdt/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
proc put {text} {
  puts $::report $text
  puts $text
}
proc capture {command} {
  uplevel 1 [list with_output_to_variable ::captured $command]
  put [string trimright $::captured]
}

put "flat timing, mode $mode, corner $corner, clk period [get_property [get_clocks clk] period] ns"
capture {report_worst_slack -max -digits 3}
capture {report_tns -max -digits 3}
capture {report_worst_slack -min -digits 3}
capture {report_tns -min -digits 3}

# WORST ENDS
capture {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
capture {report_checks -path_delay min -group_path_count 10 -format end -digits 3}

# ACROSS THE PARTITIONS' EDGES
# The worst path into and out of each copy, which neither level's own
# timing sees whole.
foreach head $heads {
  set inputs [get_pins $head/* -filter "direction == input"]
  set outputs [get_pins $head/* -filter "direction == output"]
  put "$head, entering and leaving:"
  capture {report_checks -path_delay max -through $inputs -format end -digits 3}
  capture {report_checks -path_delay min -through $inputs -format end -digits 3}
  capture {report_checks -path_delay max -through $outputs -format end -digits 3}
  capture {report_checks -path_delay min -through $outputs -format end -digits 3}
}
capture {report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
capture {report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
capture {report_clock_skew -digits 3}

# FAILING ENDPOINTS BY CLASS AND SRAM PATHS
# Across the hierarchy, with the partitions' instances as u_head*.
source flow/reports/endpoint_classes.tcl
::endpoint_classes max put u_head
::endpoint_classes min put u_head
::sram_paths max put
::sram_paths min put
close $report

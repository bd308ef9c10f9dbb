# PLACED TIMING AT THE SLOW CORNER
# One corner alone, as sign-off reads it, on the placement's estimated wires
# with ideal clocks.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# WORST PATHS
# The thirty worst ends in a table, then the five worst paths of each group.
report_checks -path_delay max -group_path_count 30 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 >> $report

# FUNCTIONAL PATHS
# The flow's constraints leave the test controls free, so their paths lead
# the lists above. These start at registers and data ports only.
set starts [all_registers]
foreach port [all_inputs] {
  if {![string match {*scan_*} [get_name $port]] && [get_name $port] ni {test_mode clk hclk tck}} {
    lappend starts $port
  }
}
report_checks -path_delay max -from $starts -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay max -from $starts -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 >> $report

# SRAM READ PATHS
# Each macro's read data, from its clock through the read access to the
# register beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_data [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  report_checks -path_delay max -through $read_data -group_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
}

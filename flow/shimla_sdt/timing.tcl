# STAGE TIMING AT ONE CORNER
# One corner a session, as sign-off reads it, with propagated clocks behind
# the tree: estimated wires before routing, extracted ones after it.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ni {3_place 2_floorplan}}]
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(TIMING_REPORT) w]
proc put {text} {
  puts $::report $text
  puts $text
}
proc capture {command} {
  uplevel 1 [list with_output_to_variable ::captured $command]
  put [string trimright $::captured]
}
put "stage $stage, corner $corner, constraints [file tail $::env(TIMING_SDC)]"
capture {report_worst_slack -max -digits 3}
capture {report_tns -max -digits 3}
capture {report_worst_slack -min -digits 3}
capture {report_tns -min -digits 3}

# WORST ENDS
capture {report_checks -path_delay max -group_path_count 8 -format end -digits 3}
capture {report_checks -path_delay min -group_path_count 8 -format end -digits 3}
capture {report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
capture {report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}

# CLOCKS
# The top's own registers against the partitions' registers, which see the
# clock at their pin plus the insertion delay of the view, between its early
# and late figures at a sharp edge.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc insertion {corner kind} {
  set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] */sdt_head_$corner.lib]
  set source [open $view]
  set text [read $source]
  close $source
  set at [string first "timing_type : ${kind}_clock_tree_path" $text]
  regexp {values\("([-\d.]+)} [string range $text $at end] -> value
  return $value
}

if {$::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set mean [mean_clock_arrival clk]
  put [format "clk: mean arrival at the top's registers %.3f ns" $mean]
  set early [insertion $corner min]
  set late [insertion $corner max]
  foreach inst [get_cells u_head*] {
    lassign [rise_arrival [get_pins [get_name $inst]/clk]] pin_early pin_late
    set low [expr {$pin_early + $early}]
    set high [expr {$pin_late + $late}]
    put [format "  %s registers from %.3f to %.3f ns, middle %+.3f ns from the mean" \
      [get_name $inst] $low $high [expr {($low + $high) / 2 - $mean}]]
  }
  capture {report_clock_skew -digits 3}
}
close $report

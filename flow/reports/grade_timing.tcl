# TIMING OF A LEVEL BY ENDPOINT CLASS
# One mode and corner a session, on a database and parasitics that the
# sign-off wrote (its layout/final.odb and parasitics/CORNER.spef), with the
# mode's constraints at the core period that CORE_PERIOD_NS gives. Prints
# the worst slacks and the failing endpoints of each class, for setup and
# for hold.
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRADE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GRADE_SPEF)] 1]
read_spef $::env(GRADE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] endpoint_classes.tcl]
set report [open $::env(GRADE_REPORT) w]
proc put {text} {
  puts $::report $text
  puts $text
}
put "timing by class, $::env(GRADE_SDC), [file rootname [file tail $::env(GRADE_SPEF)]], clk period [get_property [get_clocks clk] period] ns"
with_output_to_variable ::text {report_worst_slack -max -digits 3}
put [string trim $::text]
with_output_to_variable ::text {report_worst_slack -min -digits 3}
put [string trim $::text]
::endpoint_classes max put $::env(GRADE_PREFIX)
::endpoint_classes min put $::env(GRADE_PREFIX)
::sram_paths max put
::sram_paths min put
close $report

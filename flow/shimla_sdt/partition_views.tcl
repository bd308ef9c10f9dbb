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

# CLOCK TREE FIGURES OF THE REGISTERS
# The model's clock tree figures span every clock sink, and the deficit and
# density SRAMs take their clock about 0.4 ns ahead of the registers on
# their outputs by design. The earliest of those SRAM clocks would then set
# the view's min_clock_tree_path, and the middle of the view's insertion,
# which the top balances its own registers against, would lie about 0.2 ns
# before the middle of the partition's registers. The top's registers talk
# to the partition's registers alone, so the min_clock_tree_path table is
# moved to the earliest register: by the difference, at the table's first
# input slew, between the registers' earliest arrival and the model's
# figure. The max_clock_tree_path table already is a register's. The setup,
# hold and clock-to-output arcs are the model's own, untouched.
set earliest {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $early] && ($earliest eq {} || $early < $earliest)} {
    set earliest $early
  }
}
if {$earliest eq {}} {
  error "no register of sdt_head has a clock arrival"
}
set view_lib $::env(VIEW_DIR)/sdt_head_$corner.lib
set source [open $view_lib]
set text [read $source]
close $source
set at [string first "timing_type : min_clock_tree_path;" $text]
set end [string first "timing_type : max_clock_tree_path;" $text]
if {$at < 0 || $end < $at} {
  error "$view_lib has no min_clock_tree_path before its max_clock_tree_path"
}
set block [string range $text $at [expr {$end - 1}]]
if {[regexp -all {values\("} $block] != 2
    || ![regexp {cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)} $block -> model_earliest]} {
  error "the min_clock_tree_path of $view_lib is not a rise and a fall table"
}
set shift [expr {$earliest - $model_earliest}]
set moved {}
set start 0
while {[regexp -start $start -indices {values\("([^"]*)"\)} $block match inner]} {
  lassign $inner from to
  set figures {}
  foreach figure [split [string range $block $from $to] ","] {
    lappend figures [format %.5f [expr {$figure + $shift}]]
  }
  append moved [string range $block $start [expr {$from - 1}]] [join $figures ","]
  set start [expr {$to + 1}]
}
append moved [string range $block $start end]
set text [string replace $text $at [expr {$end - 1}] $moved]
set copy [open $view_lib w]
puts -nonewline $copy $text
close $copy
puts [format "min_clock_tree_path of %s moved by %+.3f ns from %.3f ns to the earliest register, %.3f ns" \
  $corner $shift $model_earliest $earliest]

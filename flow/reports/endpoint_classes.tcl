# FAILING ENDPOINTS BY CLASS
# Sourced after a design is linked, annotated and constrained. Every
# endpoint whose worst path misses is put in one class, by where that path
# starts and ends, and each class gets its count, its total and its worst
# path in full. The classes, in the order a path is tested against them:
#   memory read       starts at an SRAM macro's pin
#   memory input      ends at an SRAM macro's pin
#   pixel port        starts or ends at a pix* port
#   other ports       starts or ends at any other port
#   partition edge    crosses the edge of a hardened partition (top level)
#   partition logic   starts and ends inside one partition
#   top logic         starts and ends among the top's own cells
# A partition's own layout has no partitions, so its internal paths are
# partition logic. PARTITION_PREFIX names the partitions' instances at the
# top (u_head), and is empty in the partition itself.

proc ::endpoint_class {start end prefix} {
  foreach {pin role} [list $start start $end end] {
    set ::endpoint_is_port($role) [expr {[$pin is_top_level_port]}]
  }
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {!$::endpoint_is_port(start) && [::endpoint_on_sram $start]} { return "memory read" }
  if {!$::endpoint_is_port(end) && [::endpoint_on_sram $end]} { return "memory input" }
  if {($::endpoint_is_port(start) && [string match pix* $start_name])
      || ($::endpoint_is_port(end) && [string match pix* $end_name])} { return "pixel port" }
  if {$::endpoint_is_port(start) || $::endpoint_is_port(end)} { return "other ports" }
  if {$prefix eq ""} { return "partition logic" }
  set start_head [lindex [regexp -inline "^(${prefix}\[0-9\]+)/" $start_name] 1]
  set end_head [lindex [regexp -inline "^(${prefix}\[0-9\]+)/" $end_name] 1]
  if {$start_head ne "" && $start_head eq $end_head} { return "partition logic" }
  if {$start_head ne "" || $end_head ne ""} { return "partition edge" }
  return "top logic"
}

proc ::endpoint_on_sram {pin} {
  set cell [[$pin instance] cell]
  return [string match RM_IHPSG13_* [get_name $cell]]
}

# side: max (setup) or min (hold). Prints to the proc given as put.
proc ::endpoint_classes {side put prefix} {
  set classes {"memory read" "memory input" "pixel port" "other ports" "partition edge" "partition logic" "top logic"}
  foreach class $classes {
    set count($class) 0
    set total($class) 0.0
    set worst($class) {}
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-6]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [::endpoint_class $start $end $prefix]
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  $put "failing $word endpoints by class: [llength $ends] in all"
  foreach class $classes {
    if {$count($class) == 0} {
      $put [format "  %-16s %5d" $class 0]
      continue
    }
    lassign $worst($class) slack from to
    $put [format "  %-16s %5d  worst %8.3f ns  total %9.3f ns  %s -> %s" $class $count($class) $slack $total($class) $from $to]
  }
  foreach class $classes {
    if {$count($class) == 0} continue
    lassign $worst($class) slack from to
    $put "worst $word path, $class:"
    set command [list report_checks -path_delay $side -from [::endpoint_pin $from] -to [::endpoint_pin $to] \
      -fields {fanout capacitance slew} -digits 3]
    with_output_to_variable ::endpoint_text $command
    $put [string trimright $::endpoint_text]
  }
}

proc ::endpoint_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  return [get_pins $name]
}

# SRAM PATHS
# For each SRAM macro: the clock's arrival at its clock pins, the mean
# arrival at the registers that capture its output, the worst read path
# (from the macro) and the worst path into its address, enable and data
# pins, for setup or hold (side max or min).
proc ::worst_to {side pins} {
  if {![llength $pins]} { return "-" }
  set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "untimed" }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc ::sram_paths {side put} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  $put "SRAM paths, $word slack in ns; clock arrivals at the late edge:"
  $put [format "  %-52s %7s %7s %7s %7s %7s %7s" macro clock capture read address enable data]
  foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]] {
    set cell [get_cells $macro]
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} { lappend clock_pins $pin }
    }
    set clock [expr {[llength $clock_pins] ? [format %.3f [get_property [lindex $clock_pins 0] arrival_max_rise]] : "-"}]
    # The path ends are read whole before any arrival is asked for, which
    # would search again and free them.
    set reads [find_timing_paths -path_delay $side -from $cell -group_path_count 100000 -endpoint_path_count 1]
    set read "-"
    set capture_cells {}
    foreach path_end $reads {
      set slack [get_property $path_end slack]
      if {$read eq "-" || $slack < $read} { set read [format %.3f $slack] }
      set end [get_property $path_end endpoint]
      if {![$end is_top_level_port]} {
        lappend capture_cells [get_full_name [$end instance]]
      }
    }
    set captures {}
    foreach name $capture_cells {
      foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
        lappend captures [get_property $pin arrival_max_rise]
      }
    }
    set capture [expr {[llength $captures] ? [format %.3f [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]] : "-"}]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set groups [dict create address {} enable {} data {}]
    foreach pin $inputs {
      set name [lindex [split [get_full_name $pin] /] end]
      if {[string match *ADDR* $name]} {
        dict lappend groups address $pin
      } elseif {[regexp {(MEN|WEN|REN|BIST_EN)$} $name]} {
        dict lappend groups enable $pin
      } elseif {[regexp {(DIN|BM)\[} $name]} {
        dict lappend groups data $pin
      }
    }
    $put [format "  %-52s %7s %7s %7s %7s %7s %7s" $macro $clock $capture $read \
      [::worst_to $side [dict get $groups address]] [::worst_to $side [dict get $groups enable]] \
      [::worst_to $side [dict get $groups data]]]
  }
}

set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
source $::env(REPORT_CONFIG)

# DESIGN AT ONE CORNER
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_spef $::env(REPORT_SPEF)
foreach sdc $::report_power_sdc {
  read_sdc $sdc
}
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORT_FILE) w]
proc put {text} {
  puts $::report $text
}
proc date {path} {
  return [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]
}

if {$corner eq "typ"} {
  put "power and clock baseline of $level, mode $::report_power_mode"
} else {
  put "corner $corner"
}
put "database $::env(REPORT_DB), written [date $::env(REPORT_DB)]"
put "parasitics $::env(REPORT_SPEF), written [date $::env(REPORT_SPEF)]"
foreach sdc $::report_power_sdc {
  put "constraints $sdc"
}
foreach lib $::env(REPORT_LIBS) {
  put "library $corner $lib, written [date $lib]"
}

# CELL KINDS
# Each master is sorted once from its Liberty cell: SRAM and partition
# blocks, clock gates, registers (flip-flops and latches), buffers and
# inverters, and other logic.
set kinds [dict create]
proc kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind [expr {[string match RM_IHPSG13_* $name] ? "sram" : "partition"}]
  } elseif {$cell eq {}} {
    set kind physical
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc lib_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [get_lib_pins -quiet */[[$mterm getMaster] getName]/[$mterm getName]]
}

set clock_pins [dict create]
proc is_clock_pin {iterm} {
  set key "[[[$iterm getMTerm] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::clock_pins $key]} {
    set pin [lib_pin $iterm]
    dict set ::clock_pins $key [expr {$pin ne {} && [get_property $pin is_clock]}]
  }
  return [dict get $::clock_pins $key]
}

# Whether a cell of the clock network turns the clock over.
set inverting [dict create]
proc inverts {master} {
  set name [$master getName]
  if {![dict exists $::inverting $name]} {
    set cell [get_lib_cells -quiet */$name]
    set turns 0
    if {$cell ne {} && [get_property $cell is_inverter]} {
      set turns 1
    } elseif {$cell ne {} && [kind $master] eq "logic"} {
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [string match !* [get_property $pin function]]} {
          set turns 1
        }
      }
    }
    dict set ::inverting $name $turns
  }
  return [dict get $::inverting $name]
}

# CLOCK NETWORK
# Each clock is followed from its source through every cell that its nets
# reach, down to the clock pins of registers, SRAMs and partitions. A cell
# passed counts one level, clock gates included. A net reached again on a
# longer way is followed again, so that the depth is that of the longest.
set network_cells [dict create]
set clock_sinks [dict create]
set clock_nets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL"} {
      lappend queue [list [$term getNet] 0 0 0]
    }
  }
  set depth_of [dict create]
  set sinks [dict create]
  set cells [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net depth gated inverted
    if {$net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $depth_of $net_name] && [dict get $depth_of $net_name] >= $depth} {
      continue
    }
    dict set depth_of $net_name $depth
    dict set clock_nets $net_name $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      switch $kind {
        register {
          if {[is_clock_pin $iterm]} {
            dict set sinks $key [list $iterm register $depth $gated $inverted]
          }
        }
        sram - partition {
          dict set sinks $key [list $iterm $kind $depth $gated $inverted]
        }
        physical {}
        default {
          dict set cells [$inst getName] $inst
          dict set network_cells [$inst getName] $kind
          set turned [expr {$inverted ^ [inverts [$inst getMaster]]}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$gated || $kind eq "gate"}] $turned]
            }
          }
        }
      }
    }
  }
  dict set clock_sinks $name [list [dict values $sinks] $cells [dict keys $depth_of]]
}

# TIMING PATHS
proc ns {value} {
  return [format %.3f $value]
}

if {$corner eq "typ"} {
  # WORKLOAD ACTIVITY
  # The same table and the same rule as the layout's power report: rate per
  # second and duty by pin, '.' between levels of the hierarchy.
  set activity $::env(REPORT_ACTIVITY)
  if {![file exists $activity]} {
    error "the workload's activity $activity is missing"
  }
  set table [dict create]
  set source [open $activity]
  while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set table [string map {\\ {}} $name] [list $rate $duty]
    } elseif {[string match {set "::so::activity(*} $line]} {
      error "unreadable line in $activity: $line"
    }
  }
  close $source
  if {[dict size $table] == 0} {
    error "$activity holds no activity"
  }
  set per_unit [sta::unit_scale time]
  set matched 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] rate duty
      set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
      incr matched
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] rate duty
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
      }
      incr matched
    }
  }
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user clock}} {
      incr annotated
    }
  }
  set coverage [expr {100.0 * $annotated / max($pins, 1)}]
  put "activity $activity, written [date $activity]"
  put [format "activity of %d names, %d found in the design, %d of %d cell pins annotated (%.2f%%)" \
    [dict size $table] $matched $annotated $pins $coverage]
  if {$coverage < 90.0} {
    close $report
    error [format "only %.2f%% of the pins have the workload's activity" $coverage]
  }

  # The clock tree and register sections come from the slow corner's
  # session, which must have read the same database and parasitics.
  set part $::env(REPORT_SLOW_PART)
  set source [open $part]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set body [lsearch -exact $lines ""]
  foreach line [lrange $lines 1 [expr {$body - 1}]] {
    if {[regexp {^(database|parasitics) } $line]} {
      if {[lsearch -exact [list "database $::env(REPORT_DB), written [date $::env(REPORT_DB)]" \
          "parasitics $::env(REPORT_SPEF), written [date $::env(REPORT_SPEF)]"] $line] < 0} {
        error "$part was taken on another layout: $line"
      }
    } elseif {[regexp {^library } $line]} {
      put $line
    }
  }

  # POWER BY GROUP
  # Every cell's power goes to one group. The tree's buffers and inverters
  # carry the switching of the clock nets they drive, and a clock gate that
  # of the net behind it.
  set groups {clock_network registers clock_gates logic srams}
  set sums [dict create]
  set counts [dict create]
  foreach group [concat $groups partition_nets] {
    dict set sums $group {0.0 0.0 0.0}
    dict set counts $group 0
  }
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    switch [kind [$inst getMaster]] {
      sram {set group srams}
      partition {set group partition_nets}
      gate {set group clock_gates}
      register {set group registers}
      default {
        set group [expr {[dict exists $network_cells $name] ? "clock_network" : "logic"}]
      }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    dict set sums $group [lmap sum [dict get $sums $group] value [list $internal $switching $leakage] {
      expr {$sum + $value}
    }]
    dict incr counts $group
  }

  with_output_to_variable text {report_power -digits 6}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> timer_internal timer_switching timer_leakage timer_total]} {
    error "report_power gave no total: $text"
  }
  set timer_groups {}
  foreach {name label} {Clock clock Sequential sequential Combinational combinational Macro macro} {
    if {![regexp -line "^$name\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      error "report_power gave no $name group: $text"
    }
    lappend timer_groups [format "%s %.4f" $label [expr {$value * 1e3}]]
  }
  # A partition's view holds no power of its own, but the timer gives it the
  # switching of the top's nets that its outputs drive. These nets are the
  # top's, so they count here.
  if {[dict get $counts partition_nets] > 0} {
    lappend groups partition_nets
  }
  set rows {}
  set own 0.0
  foreach group $groups {
    lassign [dict get $sums $group] internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    lappend rows [list $group [dict get $counts $group] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
      [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set own [expr {$own + $total}]
  }
  if {abs($own - $timer_total) > 1e-9 + 1e-6 * $timer_total} {
    error [format "the groups add up to %.6f mW, the timer's total is %.6f mW" [expr {$own * 1e3}] [expr {$timer_total * 1e3}]]
  }

  # Each partition counts with the total of the partition's own baseline.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] eq "partition"} {
      lappend partitions [$inst getName]
    }
  }
  if {$partitions ne {}} {
    set path $::env(REPORT_PARTITION_BASELINE)
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp -line {^total\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $text -> internal switching leakage total]} {
      error "$path gives no total power"
    }
    set count [llength $partitions]
    lappend rows [list partitions $count {*}[lmap value [list $internal $switching $leakage $total] {
      expr {$value * $count}
    }]]
    put "partitions [join [lsort $partitions] {, }] at $total mW each, from $path, written [date $path]"
  }

  set sums {0 0.0 0.0 0.0 0.0}
  foreach row $rows {
    set sums [lmap sum $sums value [lrange $row 1 end] {expr {$sum + $value}}]
  }
  put ""
  put "## POWER AT TYPICAL"
  put [format "%-14s %7s %12s %12s %12s %12s %9s" group cells internal_mw switching_mw leakage_mw total_mw share_pct]
  foreach row [concat $rows [list [list total {*}$sums]]] {
    lassign $row label count internal switching leakage total
    put [format "%-14s %7d %12.4f %12.4f %12.4f %12.4f %9.1f" $label $count $internal $switching $leakage $total \
      [expr {100.0 * $total / [lindex $sums 4]}]]
  }
  put [format "timer total %.4f mW for the level's own cells: internal %.4f, switching %.4f, leakage %.4f mW" \
    [expr {$timer_total * 1e3}] [expr {$timer_internal * 1e3}] [expr {$timer_switching * 1e3}] \
    [expr {$timer_leakage * 1e3}]]
  put "timer groups [join $timer_groups {, }] mW"

  put ""
  foreach line [lrange $lines [expr {$body + 1}] end] {
    put $line
  }
  put ""
  put "## END"
  close $report
  exit
}

# CLOCK TREE AT SLOW
# Insertion delay is the late arrival of the rising edge at each clock pin,
# measured from the clock's edge that it comes from: the falling one behind
# an odd number of inverting cells. The spread is the largest difference
# between two such arrivals. The path skew is the capturing register's
# arrival less the launching register's, on the worst setup path to every
# register, so it only counts pairs that time against each other.
put ""
put "## CLOCK TREE AT SLOW"
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set gated_registers [dict create]
set arrival_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [dict get $clock_sinks $name] sinks cells nets
  set arrivals {}
  set macro_count 0
  set register_count 0
  set partition_arrivals {}
  set levels 0
  # Every clock of the constraints has its falling edge at half the period.
  set fall [expr {[get_property $clock period] / 2.0}]
  foreach sink $sinks {
    lassign $sink iterm kind depth gated inverted
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL"} {
      error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - ($inverted ? $fall : 0.0)}]
    if {$kind eq "partition"} {
      lappend partition_arrivals $arrival
      continue
    }
    lappend arrivals $arrival
    set levels [expr {max($levels, $depth)}]
    if {$kind eq "register"} {
      incr register_count
      dict set arrival_of [[$iterm getInst] getName] $arrival
      if {$gated} {
        dict set gated_registers [[$iterm getInst] getName] 1
      }
    } else {
      incr macro_count
    }
  }
  if {$arrivals eq {}} {
    put "$name reaches no register"
    continue
  }
  lassign [spread $arrivals] early mean late
  put [format "%s insertion %s mean %s to %s ns at %d register and %d SRAM clock pins, spread %s ns" \
    $name [ns $early] [ns $mean] [ns $late] $register_count $macro_count [ns [expr {$late - $early}]]]
  if {$partition_arrivals ne {}} {
    lassign [spread $partition_arrivals] early mean late
    put [format "%s partition clock pins %d, arrival %s mean %s to %s ns, without the partitions' own tree" \
      $name [llength $partition_arrivals] [ns $early] [ns $mean] [ns $late]]
  }

  # Path skew on the worst setup path of each register endpoint.
  set skews {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -to $clock] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $path startpoint_clock] ne $clock} {
      continue
    }
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      continue
    }
    set launch [$launch getName]
    set capture [$capture getName]
    if {![dict exists $arrival_of $launch] || ![dict exists $arrival_of $capture]} {
      continue
    }
    lappend skews [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
  }
  if {$skews eq {}} {
    put "$name path skew none, no register path within the clock"
  } else {
    lassign [spread $skews] least mean most
    put [format "%s path skew %s to %s ns over %d register paths" $name [ns $least] [ns $most] [llength $skews]]
  }

  # The timer's own figure, for comparison: it takes the late launch against
  # the early capture, so the derates widen it, and it adds the uncertainty.
  with_output_to_variable text "report_clock_skew -setup -clock $name -digits 3"
  set timer_skew none
  regexp {([-\d.]+) setup skew} $text -> timer_skew
  put "$name report_clock_skew setup $timer_skew ns"

  put "$name levels $levels from the source to the deepest register or SRAM"
  set length 0
  set routed 0
  foreach net_name $nets {
    set net [dict get $clock_nets $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
      incr routed
    }
  }
  put [format "%s wire %.1f um on %d of %d nets" $name [expr {$length / $dbu}] $routed [llength $nets]]

  set masters [dict create]
  dict for {cell inst} $cells {
    set master [$inst getMaster]
    dict lappend masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set count 0
  set area 0.0
  foreach master [lsort [dict keys $masters]] {
    set areas [dict get $masters $master]
    set sum [expr [join $areas +]]
    put [format "%s cells %s %d area %.2f um2" $name $master [llength $areas] $sum]
    incr count [llength $areas]
    set area [expr {$area + $sum}]
  }
  put [format "%s cells total %d area %.2f um2" $name $count $area]
}

# REGISTER BITS
# A bit is behind an enable multiplexer when its D, within a few levels of
# logic, is a function of its own Q that one input turns into Q alone, or
# that passes Q for some inputs and never inverts it. A plain counter's
# toggle does not count, an enabled counter's hold does.
put ""
put "## REGISTER BITS"
set cone_depth 8
set cone_cells 24
set cone_inputs 10

proc term_expr {function} {
  set text [string map {* " && " + " || " ^ " ^ "} $function]
  return [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $pins &]}]
}

proc driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [lib_pin $iterm]
      if {[kind [$inst getMaster]] in {logic buffer} && $pin ne {} && [get_property $pin function] ne {}} {
        return [list $inst [get_property $pin function] [kind [$inst getMaster]]]
      }
      return {}
    }
  }
  return {}
}

# Whether the net is the register's own Q or reaches it through logic.
proc reaches {net own depth} {
  upvar 1 reach reach
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {$name in $own} {
    return 1
  }
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name 0
  set found 0
  set cell [driver $net]
  if {$cell ne {} && $depth < $::cone_depth} {
    foreach input [[lindex $cell 0] getITerms] {
      if {[$input isInputSignal] && [reaches [$input getNet] $own [expr {$depth + 1}]]} {
        set found 1
        break
      }
    }
  }
  dict set reach $name $found
  return $found
}

# Only the logic on the way to Q and the buffers and inverters are opened,
# so that the other inputs stay few and each is one leaf.
proc cone {net own depth} {
  upvar 1 leaves leaves cells cells reach reach
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getName] in $own} {
    return "\$q"
  }
  set cell [driver $net]
  if {$cell ne {} && $depth < $::cone_depth && $cells < $::cone_cells
      && ([lindex $cell 2] eq "buffer" || [reaches $net $own $depth])} {
    lassign $cell inst function
    incr cells
    set pins [dict create]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        dict set pins [[$input getMTerm] getName] "([cone [$input getNet] $own [expr {$depth + 1}]])"
      }
    }
    return [subst [term_expr $function]]
  }
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name "\$x[dict size $leaves]"
  }
  return [dict get $leaves $name]
}

proc holds {expression count} {
  set names [list q]
  for {set index 0} {$index < $count} {incr index} {
    lappend names x$index
  }
  set function [list $names [list expr $expression]]
  set table {}
  for {set value 0} {$value < (1 << $count)} {incr value} {
    set others {}
    for {set index 0} {$index < $count} {incr index} {
      lappend others [expr {($value >> $index) & 1}]
    }
    lappend table [expr {[apply $function 0 {*}$others] ? 1 : 0}] [expr {[apply $function 1 {*}$others] ? 1 : 0}]
  }

  # One input that, at one value, makes D follow Q whatever the others do,
  # and at the other value does not make D the inverse of Q.
  for {set index 0} {$index < $count} {incr index} {
    foreach select {0 1} {
      set follows 1
      set inverts 1
      for {set value 0} {$value < (1 << $count)} {incr value} {
        set low [lindex $table [expr {2 * $value}]]
        set high [lindex $table [expr {2 * $value + 1}]]
        if {(($value >> $index) & 1) == $select} {
          if {$low != 0 || $high != 1} {
            set follows 0
          }
        } elseif {$low != 1 || $high != 0} {
          set inverts 0
        }
      }
      if {$follows && !$inverts} {
        return 1
      }
    }
  }

  # Or Q passed for some values of the inputs and never inverted, as where
  # a clear and an enable share the path.
  set passes 0
  foreach {low high} $table {
    if {$low > $high} {
      return 0
    }
    if {$low < $high} {
      set passes 1
    }
  }
  return $passes
}

set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [[sta::sta_to_db_inst $cell] getName] 1
}
set registers 0
set latch_count 0
set muxed_groups [dict create]
set gated 0
set muxed 0
set both 0
foreach inst [$block getInsts] {
  if {[kind [$inst getMaster]] ne "register"} {
    continue
  }
  incr registers
  set name [$inst getName]
  if {[dict exists $latches $name]} {
    incr latch_count
  }
  set data [$inst findITerm D]
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  set hold 0
  if {$data ne "NULL" && [llength $own] == 1} {
    set leaves [dict create]
    set reach [dict create]
    set cells 0
    set expression [cone [$data getNet] $own 0]
    if {[string first {$q} $expression] >= 0 && [dict size $leaves] <= $cone_inputs} {
      set hold [holds $expression [dict size $leaves]]
    }
  }
  set behind [dict exists $gated_registers $name]
  incr gated $behind
  incr muxed $hold
  if {$behind && $hold} {
    incr both
  }
  if {$hold && !$behind} {
    set group [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name ""] ""]
    dict incr muxed_groups $group
  }
}
if {$registers == 0} {
  put "no register"
} else {
  proc share {count} {
    return [format "%d bits (%.1f%%)" $count [expr {100.0 * $count / $::registers}]]
  }
  put "registers $registers bits, $latch_count latches among them"
  put "behind a clock gate [share $gated]"
  put "behind an enable multiplexer [share $muxed]"
  put "behind both [share $both]"
  put "behind neither [share [expr {$registers - $gated - $muxed + $both}]]"
  put "enable multiplexers looked for within $cone_depth levels, $cone_cells cells and $cone_inputs inputs of D"
}

# MULTIPLEXED GROUPS
# Bits behind a multiplexer and no gate, by register name without its
# indices, for the groups of 32 bits or more.
put ""
put "## MULTIPLEXED GROUPS"
set listed 0
foreach group [lsort [dict keys $muxed_groups]] {
  set count [dict get $muxed_groups $group]
  if {$count >= 32} {
    put [format "%s %d bits" $group $count]
    incr listed
  }
}
put "$listed groups of 32 bits or more"
close $report

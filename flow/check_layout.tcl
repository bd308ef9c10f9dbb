# The level's own LEFs and slow-corner libraries, or those of the flow's
# configuration.
if {![info exists ::env(CHECK_LEFS)]} {
  set ::env(CHECK_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
}
if {![info exists ::env(CHECK_LIBS)]} {
  set ::env(CHECK_LIBS) $::env(SLOW_LIB_FILES)
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# A bad case from tests/cases edits the design here, before the checks.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

proc verdict {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# TARGETS
set spare_reach 150.0
set spare_share {0.75 1.25}
set skew_limit 0.30
set partition_limit 0.30
set view_limit 0.10
set outline_target {sdt_head {51.5 52.5}}

# DECAP IN EVERY ROW GAP
# A gap is a run of fill and decap cells between two other cells of a row.
# Each gap that is as wide as the smallest decap cell must hold decap.
set decap_width 1e9
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap_width [expr {min($decap_width, [microns [$master getWidth]])}]
    }
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$master getName]
  set kind [expr {[string match sg13g2_decap_* $name] ? "decap" : [string match sg13g2_fill_* $name] ? "fill" : "cell"}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $kind]
}
set gaps 0
set bare {}
dict for {y cells} $rows {
  set run_start {}
  set run_end {}
  set run_decap 0
  foreach cell [concat [lsort -integer -index 0 $cells] {{1e12 1e12 cell}}] {
    lassign $cell x0 x1 kind
    if {$kind ne "cell" && ($run_end eq {} || $x0 == $run_end)} {
      if {$run_start eq {}} {
        set run_start $x0
      }
      set run_end $x1
      set run_decap [expr {$run_decap || $kind eq "decap"}]
      continue
    }
    if {$run_start ne {} && [microns [expr {$run_end - $run_start}]] >= $decap_width - 0.001} {
      incr gaps
      if {!$run_decap} {
        lappend bare [format "(%.2f, %.2f)" [microns $run_start] [microns $y]]
      }
    }
    set run_start {}
    set run_end {}
    set run_decap 0
    if {$kind ne "cell"} {
      set run_start $x0
      set run_end $x1
      set run_decap [expr {$kind eq "decap"}]
    }
  }
}
verdict [expr {$gaps > 0 && $bare eq {}}] \
  "[llength $bare] of $gaps row gaps of $decap_width um or more without decap[expr {$bare eq {} ? {} : ", first at [lrange $bare 0 2]"}]"

# SPARE GROUPS
# Cells named spare_N_ROLE form group N, tied off but for the flop's clock.
# After a metal-only change CHECK_SPARES_USED names a script that lists the
# spares taken up (eco_spares). Those must be wired into logic, and a group
# counts only while its other cells still hold a flop, a buffer and a gate.
set used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  namespace eval eco {
    foreach script $::env(CHECK_SPARES_USED) {
      source $script
    }
  }
  set used $eco::eco_spares
}
set groups [dict create]
set cell_area 0.0
set spare_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_decap_* $name] || [string match sg13g2_fill_* $name]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    if {[$inst getName] ni $used} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {[string match sg13g2_*df* $name]} {
      lappend flops $inst
    }
  } elseif {[string match sg13g2_*df* $name]} {
    lappend flops $inst
  }
}

proc tied_off {iterm} {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    return 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set untied {}
set still_tied {}
set centres {}
dict for {group members} $groups {
  set kinds {}
  set xs {}
  set ys {}
  set taken 0
  foreach inst $members {
    set inputs {}
    set wired 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
        if {![tied_off $iterm]} {
          set wired 1
        }
      }
    }
    if {[$inst getName] in $used} {
      incr taken
      if {!$wired} {
        lappend still_tied [$inst getName]
      }
      continue
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    set master [[$inst getMaster] getName]
    lappend kinds [expr {[string match *df* $master] ? "flop" : [string match *buf* $master] ? "buffer" \
      : [string match sg13g2_tie* $master] ? "tie" : "gate"}]
    foreach iterm $inputs {
      if {![tied_off $iterm]} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set complete [expr {"flop" in $kinds && "buffer" in $kinds && "gate" in $kinds}]
  if {$taken > 0 && !$complete} {
    puts "--    spare group $group is used up: $taken of [llength $members] cells taken"
    continue
  }
  verdict $complete "spare group $group holds [llength $members] cells: flops, buffers and gates[expr {$taken > 0 ? ", $taken taken" : ""}]"
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
verdict [expr {$untied eq {}}] "spare inputs not tied off: [expr {$untied eq {} ? {none} : [lrange $untied 0 4]}]"
if {$used ne {}} {
  verdict [expr {$still_tied eq {}}] "spares listed as used but still tied off: [expr {$still_tied eq {} ? {none} : [lrange $still_tied 0 4]}]"
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
lassign $spare_share low high
verdict [expr {$share >= $low && $share <= $high}] \
  [format "%d spare groups take %.2f%% of the cell area, target %s to %s%%" [llength $centres] $share $low $high]
set far {}
set farthest 0.0
foreach flop $flops {
  lassign [centre $flop] x y
  set nearest 1e9
  foreach group $centres {
    lassign $group gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $spare_reach} {
    lappend far [$flop getName]
  }
}
verdict [expr {$flops ne {} && $far eq {}}] [format "%d of %d flops further than %.0f um from a spare group, the farthest %.1f um%s" \
  [llength $far] [llength $flops] $spare_reach $farthest [expr {$far eq {} ? "" : ": [lrange $far 0 2]"}]]

# OUTLINE AND UTILIZATION
# A partition's outline is a rectangle sized for its utilization after the
# tree: cells, buffers, the tree, spares and macros over the core that its
# rows span. Decap and fill are not counted.
if {[dict exists $outline_target $level]} {
  set die [$block getDieArea]
  set rows_box {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$rows_box eq {}} {
      set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $rows_box x0 y0 x1 y1
      set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$rows_box eq {}} {
    verdict 0 "$level has no rows"
  } else {
    lassign $rows_box x0 y0 x1 y1
    set core_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    lassign [dict get $outline_target $level] low high
    puts [format "      die %.2f by %.2f um, core %.2f by %.2f um, cells %.0f um2, macros %.0f um2" \
      [microns [$die dx]] [microns [$die dy]] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
      $cell_area $macro_area]
    verdict [expr {$percent >= $low && $percent <= $high}] \
      [format "utilization after the tree %.2f%% of the core, target %s to %s%%" $percent $low $high]
  }
}

# CLOCK SKEW AND INSERTION DELAY
# Each register's clock arrival is the middle of its early and late figure.
# The level's own registers stay within the skew limit. At the top, each
# partition's registers see the clock at its pin plus the insertion delay
# of its view, and must lie within the limit of the top's mean arrival.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

report_worst_slack -max

proc view_insertion {lib_file} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set figures {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp {values\("([-\d.]+)} [string range $text $at end] -> value]} {
      return {}
    }
    lappend figures $value
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}

set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_* $reference]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne {}} {
    lappend arrivals $arrival
  }
}
set count [llength $arrivals]
if {$count > 0} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "      clk at %d registers of %s: insertion %.3f to %.3f ns, mean %.3f ns" $count $level \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  verdict [expr {$skew <= $skew_limit}] [format "clk skew among the registers of %s %.3f ns, at most %.2f ns" $level $skew $skew_limit]
} else {
  verdict 0 "clk reaches no register of $level"
}

# A partition's own insertion delay against the view that the top balanced
# its tree by.
if {[info exists ::env(CHECK_VIEW)] && $count > 0} {
  set insertion [view_insertion $::env(CHECK_VIEW)]
  verdict [expr {$insertion ne {} && abs($mean - $insertion) <= $view_limit}] \
    [format "mean insertion %.3f ns against %s ns in the top's view, at most %.2f apart" $mean $insertion $view_limit]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set view [lsearch -inline $::env(CHECK_LIBS) "*/[$master getName]_*.lib"]
  set insertion [expr {$view eq {} ? {} : [view_insertion $view]}]
  set arrival [rise_arrival [get_pins [$inst getName]/clk]]
  if {$insertion eq {} || $arrival eq {} || $count == 0} {
    verdict 0 "[$inst getName] has no clock arrival or no insertion delay in its view"
    continue
  }
  set offset [expr {$arrival + $insertion - $mean}]
  verdict [expr {abs($offset) <= $partition_limit}] [format "%s registers at %.3f + %.3f ns, %+.3f ns from the mean, at most %.2f" \
    [$inst getName] $arrival $insertion $offset $partition_limit]
}

puts "$failures failed"
exit [expr {$failures > 0}]

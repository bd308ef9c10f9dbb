source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set gate_master sg13g2_slgcp_1
set fanout_limit 8
set leaf_size 7
set tap_pitch_limit 200
set gate_load_limit 0.034
set ::clock_tree_wire_cap 0.000145
set ::clock_tree_pin_cap 0.0029
set leaf_ladder {sg13g2_buf_2 0.030 sg13g2_buf_4 0.060 sg13g2_buf_8 0.3}
set twig_ladder {sg13g2_buf_2 0.030 sg13g2_buf_4 0.060 sg13g2_buf_8 0.120 sg13g2_buf_16 0.3}
set branch_ladder {sg13g2_buf_4 0.060 sg13g2_buf_8 0.120 sg13g2_buf_16 0.3}
set spine_master sg13g2_inv_16
set balance_step 0.025
set leaf_slew_limit 0.19
# Useful skew by design. The deficit and density SRAMs' reads reach their
# registers 6.6 to 6.9 ns after the macro's clock at the slow corner, which
# a 7.407 ns period can't hold with the macro clocked with those registers.
# Their leaf buffer hangs two stages higher, off a branch, so that their
# clock pins see the clock about 0.4 ns before the registers on their
# outputs. The zone SRAM reads in 5.5 ns and keeps its place with the
# registers.
set early_macros {u_deficit_integrator.* u_front_end.u_density.*}
set early_depth 6

proc clock_tree_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc clock_tree_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Items are {iterm x y}. They are halved across the wider side of their box
# until each group holds at most size items.
proc clock_tree_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  lassign [clock_tree_span $items] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $count / $groups}]
  return [concat [clock_tree_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [clock_tree_groups [lrange $sorted $first end] $size]]
}

# The load of a group is its pins and a wire estimate from its box, which
# grows with the pin count.
proc clock_tree_load {items} {
  lassign [clock_tree_span $items] width height
  set count [llength $items]
  set length [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$count * $::clock_tree_pin_cap + $::clock_tree_wire_cap * $length * (1.0 + 0.1 * max(0, $count - 2))}]
}

# The output of a buffer, inverter or clock gate, or NULL for any other cell.
proc clock_tree_output {inst} {
  if {![regexp {^sg13g2_(buf_|inv_|slgcp_)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# One buffer at (x, y) drives the loads of an item list and returns the item
# of its own input. Its net takes another name, since a Verilog module can't
# give a cell and a net the same one.
proc clock_tree_buffer {master_name name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [clock_tree_output $buffer] connect $net
  foreach item $loads {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::clock_tree_cells $buffer
  return [list [$buffer findITerm A] $x $y]
}

# Each group gets the first buffer of the ladder {master load ...} that can
# drive it.
proc clock_tree_level {ladder prefix items size} {
  if {![llength $items]} {
    return {}
  }
  set inputs {}
  foreach group [clock_tree_groups $items $size] {
    lassign [clock_tree_centre $group] x y
    set load [clock_tree_load $group]
    foreach {master_name limit} $ladder {
      if {$load <= $limit} {
        break
      }
    }
    lappend inputs [clock_tree_buffer $master_name ${prefix}_[incr ::clock_tree_count($prefix)] $x $y $group]
  }
  return $inputs
}

proc clock_tree_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

set ::clock_tree_cells {}
array unset ::clock_tree_count

# LOGIC BAND
# The band lies between the SRAM strips, so its middle line comes from the
# macros that stand on either side of the core's centre.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < 2 * $core_middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set spine_y [expr {($band_low + $band_high) / 2}]
set half_taps [expr {int(ceil([$core dx] / 2.0 / $dbu / $tap_pitch_limit))}]
set tap_count [expr {2 * $half_taps}]
set tap_pitch [expr {[$core dx] / double($tap_count)}]
utl::info FLW 940 "Band from y = [expr {$band_low / double($dbu)}] to [expr {$band_high / double($dbu)}] um,\
  $tap_count taps [format %.1f [expr {$tap_pitch / $dbu}]] um apart."

# SINKS
# Every sink is taken off clk and sorted into the column of its tap.
set registers {}
set gates {}
set macros [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [$inst getName] $iterm
  } elseif {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  foreach depth {6 7 8} {
    set column_loads($tap,$depth) {}
  }
}
proc clock_tree_column {x} {
  upvar 1 core core tap_pitch tap_pitch tap_count tap_count
  return [expr {max(0, min($tap_count - 1, int(($x - [$core xMin]) / $tap_pitch)))}]
}

# LEAF DRIVERS
# Every register sits eight stages from the pin, behind a leaf driver: its
# clock gate or a leaf buffer. Macros get a leaf buffer beside their pins.
set columns [dict create]
foreach iterm $registers {
  set item [clock_tree_item $iterm]
  dict lappend columns [clock_tree_column [lindex $item 1]] $item
}
dict for {tap items} $columns {
  lappend column_loads($tap,8) {*}[clock_tree_level $leaf_ladder clk_leaf $items $leaf_size]
}
dict for {name pins} $macros {
  set items [lmap iterm $pins {clock_tree_item $iterm}]
  set tap [clock_tree_column [lindex [clock_tree_centre $items] 0]]
  set early 0
  foreach pattern $early_macros {
    if {[string match $pattern $name]} {
      set early 1
    }
  }
  if {$early} {
    lappend column_loads($tap,$early_depth) {*}[clock_tree_level $leaf_ladder clk_macro_early $items $leaf_size]
  } else {
    lappend column_loads($tap,8) {*}[clock_tree_level $leaf_ladder clk_macro $items $leaf_size]
  }
}

# CLOCK GATES
# A gate moves to the middle of its registers. It drives them directly while
# their load stays under gate_load_limit. Otherwise it drives one buffer a
# group and moves up one level, so that its registers stay at the same depth.
# The event FIFO's gates, with 46 registers each spread over the FIFO, drive
# a strong buffer beside them and move up two levels.
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [clock_tree_item $iterm]
    }
  }
  lassign [clock_tree_centre $items] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  set gate_item [list [$inst findITerm CLK] $x $y]
  set fanout [llength $items]
  set load [clock_tree_load [concat $items [list $gate_item]]]
  set tap [clock_tree_column $x]
  if {$fanout > 3 * $leaf_size} {
    set group_inputs [clock_tree_level $leaf_ladder clk_fifo_leaf $items $leaf_size]
    set strong_input [clock_tree_buffer sg13g2_buf_16 clk_fifo_buffer_[incr ::clock_tree_count(clk_fifo_buffer)] \
      $x $y $group_inputs]
    [lindex $strong_input 0] connect $gated_net
    lappend column_loads($tap,6) $gate_item
  } elseif {$fanout > $leaf_size || $load > $gate_load_limit} {
    set group_inputs [clock_tree_level $leaf_ladder clk_gate_leaf $items $leaf_size]
    foreach item $group_inputs {
      [lindex $item 0] connect $gated_net
    }
    lappend column_loads($tap,7) $gate_item
  } else {
    lappend column_loads($tap,8) $gate_item
  }
}

# COLUMN TREES
# Below its tap, each column has three levels of buffers, twigs at stage 7
# up to branches at stage 5. A level groups the cells of the level below
# with the gates that join at its depth. Gates and buffers are grouped
# apart, because a gate is slower than a buffer with the same load and
# balancing can then size their drivers apart.
set tap_inputs {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set items {}
  foreach depth {8 7 6} prefix {clk_twig clk_fork clk_branch} ladder [list $twig_ladder $twig_ladder $branch_ladder] {
    set gate_loads {}
    set buffer_loads {}
    foreach item [concat $items $column_loads($tap,$depth)] {
      if {[[[[lindex $item 0] getInst] getMaster] getName] eq $gate_master} {
        lappend gate_loads $item
      } else {
        lappend buffer_loads $item
      }
    }
    set items [concat [clock_tree_level $ladder $prefix $gate_loads $fanout_limit] \
      [clock_tree_level $ladder $prefix $buffer_loads $fanout_limit]]
  }
  if {[llength $items] > $fanout_limit} {
    utl::error FLW 942 "Tap $tap needs [llength $items] branches."
  }
  set tap_x [expr {round([$core xMin] + ($tap + 0.5) * $tap_pitch)}]
  lappend tap_inputs [clock_tree_buffer sg13g2_buf_16 clk_tap_$tap $tap_x $spine_y $items]
}

# SPINE
# Each half of the spine runs on Metal5 from a driver at its middle to its
# taps, and the spine driver at the centre of the band feeds both halves.
# Both stages are inverters, which are faster than buffers of the same
# drive, and their two inversions leave the clock's sense as it was.
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_loads {}
foreach side {0 1} {
  set half_x [expr {round([$core xMin] + ($side + 0.5) * [$core dx] / 2.0)}]
  set taps [lrange $tap_inputs [expr {$side * $half_taps}] [expr {($side + 1) * $half_taps - 1}]]
  lappend spine_loads [clock_tree_buffer $spine_master clk_half_$side $half_x $spine_y $taps]
}
set spine_input [clock_tree_buffer $spine_master clk_spine $spine_x $spine_y $spine_loads]

# TRUNK
# The trunk buffer sits inside the core beside the pin, so that the pin sees
# one small load and the trunk on Metal4 and Metal5 is driven from its start.
set pin_box [$clock_port getBBox]
set trunk_x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$pin_box xMin]))}]
set trunk_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
set trunk_input [clock_tree_buffer sg13g2_buf_16 clk_trunk $trunk_x $trunk_y [list $spine_input]]
[lindex $trunk_input 0] connect $clock_net

# BALANCE
# Stage delays still vary with load and wire, so each level below the taps
# is sized again by timing, from the top down. A cell's arrival is the mean
# over the leaf drivers below it. A buffer later than the median of its
# level moves one size up and an earlier one one size down, and the change
# stays only if it brings the cell and its siblings nearer to the median.
# A leaf driver keeps its slew at slow under leaf_slew_limit. Slews at slow
# run about 1.5 times those at typical, so 0.19 ns holds the clock-pin
# slew at typical near 0.13 ns.
# The timer's pin of a database pin, found by its exact name: the names of
# arrayed instances hold escaped brackets, which a pattern would misread.
proc clock_tree_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

detailed_placement
set_propagated_clock [all_clocks]
set depth_cells [dict create]
set nets [list $clock_net]
for {set depth 1} {[llength $nets]} {incr depth} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [clock_tree_output $inst]
      # The early leaves keep their skew: balancing leaves them alone.
      if {[string match clk_macro_early_* [$inst getName]]} {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict lappend depth_cells $depth $inst
        lappend next_nets [$output getNet]
        if {$depth > 1} {
          set parent($inst) [[$net getFirstOutput] getInst]
          lappend children($parent($inst)) $inst
        }
      }
    }
  }
  set nets $next_nets
}
set leaf_depth [expr {$depth - 2}]

for {set depth $leaf_depth} {$depth >= 5} {incr depth -1} {
  foreach inst [dict get $depth_cells $depth] {
    if {$depth == $leaf_depth} {
      set leaves($inst) [list $inst]
    } elseif {[info exists children($inst)]} {
      set leaves($inst) [concat {*}[lmap child $children($inst) {set leaves($child)}]]
    } else {
      set leaves($inst) {}
    }
  }
}

proc clock_tree_leaf_mean {inst} {
  upvar 1 leaves leaves
  set times [lmap leaf $leaves($inst) {get_property [clock_tree_pin [clock_tree_output $leaf]] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A size changes the load on the parent too, so a change is judged over the
# cell and its siblings together.
proc clock_tree_error {cells target} {
  upvar 1 leaves leaves
  set error 0
  foreach inst $cells {
    if {![llength $leaves($inst)]} {
      continue
    }
    set error [expr {$error + abs([clock_tree_leaf_mean $inst] - $target)}]
  }
  return $error
}

set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach round {1 2 3} {
  for {set depth 5} {$depth <= $leaf_depth} {incr depth} {
    estimate_parasitics -placement
    set cells [lmap inst [dict get $depth_cells $depth] {expr {[llength $leaves($inst)] ? $inst : [continue]}}]
    set arrivals [lmap inst $cells {clock_tree_leaf_mean $inst}]
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set moves 0
    foreach inst $cells arrival $arrivals {
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < 0} {
        continue
      } elseif {$arrival > $target + $balance_step && $size < [llength $sizes] - 1} {
        set new_size [expr {$size + 1}]
      } elseif {$arrival < $target - $balance_step && $size > 0} {
        set new_size [expr {$size - 1}]
      } else {
        continue
      }
      set siblings $children($parent($inst))
      set error [clock_tree_error $siblings $target]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $new_size]]
      if {[clock_tree_error $siblings $target] >= $error || ($depth == $leaf_depth && \
          [get_property [clock_tree_pin [clock_tree_output $inst]] slew_max] > $leaf_slew_limit)} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
        continue
      }
      incr moves
    }
    utl::info FLW 943 "Balance round $round, stage $depth: median [format %.3f $target] ns at the leaves, $moves cells resized."
  }
  detailed_placement
}

# USEFUL SKEW
# Each early SRAM's clock against the mean clock of the registers on its
# outputs, at the slow corner with placement parasitics.
estimate_parasitics -placement
dict for {name pins} $macros {
  set early 0
  foreach pattern $early_macros {
    if {[string match $pattern $name]} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  set inst [$block findInst $name]
  set macro_time [get_property [clock_tree_pin [lindex $pins 0]] arrival_max_rise]
  set capture_times {}
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set clock_iterm [[$load getInst] findITerm CLK]
        if {$clock_iterm ne "NULL"} {
          lappend capture_times [get_property [clock_tree_pin $clock_iterm] arrival_max_rise]
        }
      }
    }
  }
  if {![llength $capture_times]} {
    utl::error FLW 945 "No register found on the outputs of $name."
  }
  set capture_time [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
  utl::info FLW 944 [format "Useful skew: %s clocked at %.3f ns, %.3f ns before its %d output registers." \
    $name $macro_time [expr {$capture_time - $macro_time}] [llength $capture_times]]
}

# HOLD THE TREE
foreach inst $::clock_tree_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
# The trunk, the spine and the taps keep to Metal4 and Metal5. The command
# that holds a net to its layers is the router's own, so it stands with the
# tool settings.
set ::clock_tree_upper_nets [get_nets {clk_trunk_net clk_spine_net clk_half_*_net clk_tap_*_net}]
set ::clock_tree_upper_layers Metal4-Metal5
source $::env(CLOCK_LAYERS_TCL)
detailed_placement
utl::info FLW 941 "Clock tree: [llength $::clock_tree_cells] buffers and inverters, [llength $gates] gates,\
  $tap_count taps."

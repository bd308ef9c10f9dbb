# PARTITION TRUNK AND REGISTER DELAY
# The partitions' registers see the clock at their pin plus the insertion
# delay of their view. The partitions get a trunk of large buffers of their
# own, and the top's registers, whose tree the tree builder has just built,
# hang on that trunk behind delay stages until they see the clock with the
# partitions' registers. We bring the middle of the partitions' insertion
# to within 80 ps of the mean arrival of the top's registers, on the mean of
# both corners, and aim at the middle of that window.
# The delay stages are buffers, like the partitions' own trees. Delay cells
# gain far more delay from fast to slow than those trees do: with them the
# partitions stood 0.15 ns later at the fast corner than at the slow one,
# hold repair then put a 0.59 ns delay cell on each pixel input at the top,
# and the pixel port missed 135 MHz by 0.32 ns. Buffer stages keep the two
# corners' offsets together, so that hold at the partitions' pixel pins
# and the event outputs' hold in flat timing rest on this balance at both
# corners.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::partition_master sdt_head
set ::trunk_master sg13g2_buf_16
set delay_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_high 0.08
set balance_low -0.08
set balance_aim [expr {($balance_high + $balance_low) / 2}]
set pin_offset [expr {6 * $dbu}]

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Early and late insertion at a sharp edge, from the partition's view.
proc view_insertion {corner} {
  set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] */${::partition_master}_$corner.lib]
  set source [open $view]
  set text [read $source]
  close $source
  set figures {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    regexp {values\("([-\d.]+)} [string range $text $at end] -> value
    lappend figures $value
  }
  return $figures
}

# The middle of each partition's registers against the mean arrival of the
# top's own.
proc partition_offsets {corner} {
  lassign [view_insertion $corner] insertion_early insertion_late
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach pin $::partition_pins {
    lassign [rise_arrival $pin $corner] early late
    lappend offsets [expr {($early + $insertion_early + $late + $insertion_late) / 2 - $mean}]
  }
  return $offsets
}

# The mean over the partitions and over both corners.
proc mean_offset {} {
  estimate_parasitics -placement
  set means {}
  foreach corner {slow fast} {
    set offsets [partition_offsets $corner]
    lappend means [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

proc item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A buffer at (x, y) that drives the given items. Returns the item of its input.
proc trunk_buffer {name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach item $loads {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::clock_cells $inst
  return [list [$inst findITerm A] $x $y]
}

# Takes a delay stage out and joins its loads to its input net.
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set ::clock_cells {}
set ::partition_pins {}

# REGISTER TREE
# The register tree's first cells, as the tree builder left them on the port
# net, come off it until the trunk stands.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tree_items {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_items [item $iterm]
    $iterm disconnect
  }
}

# PARTITION TRUNK
# Each partition's clock pin gets a buffer just outside its edge. Buffers at
# the middle of each pair of these, then of each pair of pairs, feed them
# from the centre of the column, so that every branch has the same length
# and load and the pins see the clock together. A root buffer beside the
# port drives the trunk.
set level {}
set count 0
set head_items {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::partition_master} {
    lappend ::partition_pins [get_pins [$inst getName]/[$clock_port getName]]
    lappend head_items [item [$inst findITerm [$clock_port getName]]]
  }
}
foreach head [lsort -integer -index 2 $head_items] {
  lassign $head iterm x y
  lappend level [trunk_buffer clk_head_[incr count] [expr {$x + $pin_offset}] $y [list $head]]
}
set stage 0
while {[llength $level] > 1} {
  incr stage
  set next {}
  set index 0
  foreach {low high} [lsort -integer -index 2 $level] {
    set group [lsearch -all -inline -not -exact [list $low $high] {}]
    lassign [centre $group] x y
    lappend next [trunk_buffer clk_heads_${stage}_[incr index] $x $y $group]
  }
  set level $next
}
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$pin_box xMin]))}]
set root_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
set root [trunk_buffer clk_root $root_x $root_y $level]
[lindex $root 0] connect $clock_net

# REGISTER BRANCH
# The register tree leaves the trunk at the branching buffer nearest its
# first cells, so that the top's registers share as much of the trunk with
# the partitions' registers as they can, and less of the clock path differs
# between them under the derates.
lassign [centre $tree_items] tree_x tree_y
set branch {}
set distance Inf
foreach inst $::clock_cells {
  if {![string match clk_heads_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set length [expr {abs($x - $tree_x) + abs($y - $tree_y)}]
  if {$length < $distance} {
    set distance $length
    set branch $inst
  }
}
lassign [$branch getLocation] branch_x branch_y
set core_input [trunk_buffer clk_core $branch_x $branch_y $tree_items]
[lindex $core_input 0] connect [[$branch findITerm X] getNet]

# REGISTER DELAY
# Stages go in one at a time between the branch and the register tree, the
# longest first. A stage stays if the partitions are still no further ahead
# than the aim. When none does, the one that comes nearest the aim stays if
# it lands inside the window.
set tree_pins [lmap item $tree_items {get_pins [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]}]
set location [list [expr {$tree_x / double($dbu)}] [expr {$tree_y / double($dbu)}]]
set offset [mean_offset]
utl::info FLW 941 [format "Partition registers %+.3f ns from the mean arrival, before the delay stages." $offset]
set stages 0
while {$offset > $balance_aim} {
  set trials {}
  set kept 0
  foreach master_name $delay_masters {
    set stage_inst [insert_buffer -buffer_cell $master_name -load_pins $tree_pins -location $location \
      -buffer_name clk_delay -net_name clk_delay]
    set trial [mean_offset]
    if {$trial >= $balance_aim} {
      set kept 1
      break
    }
    lappend trials [list $master_name $trial]
    remove_stage [$block findInst [get_name $stage_inst]]
  }
  if {!$kept} {
    lassign [lindex [lsort -real -decreasing -index 1 $trials] 0] master_name trial
    if {$trial < $balance_low || abs($trial - $balance_aim) >= abs($offset - $balance_aim)} {
      break
    }
    set stage_inst [insert_buffer -buffer_cell $master_name -load_pins $tree_pins -location $location \
      -buffer_name clk_delay -net_name clk_delay]
    set trial [mean_offset]
  }
  lappend ::clock_cells [$block findInst [get_name $stage_inst]]
  incr stages
  set offset $trial
  if {!$kept} {
    break
  }
}

foreach corner {slow fast} {
  set offsets [lmap value [partition_offsets $corner] {format %+.3f $value}]
  utl::info FLW 942 "Partition registers $offsets ns from the mean arrival at the $corner corner,\
    after $stages delay stages."
}
if {$offset > $balance_high || $offset < $balance_low} {
  utl::warn FLW 943 [format "Partition registers stay %+.3f ns from the mean arrival, outside the window." $offset]
}

foreach inst $::clock_cells {
  $inst setDoNotTouch 1
}

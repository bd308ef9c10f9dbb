foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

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

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set tolerance 0.01
  return [expr {$ix0 >= $ox0 - $tolerance && $iy0 >= $oy0 - $tolerance && \
                $ix1 <= $ox1 + $tolerance && $iy1 <= $oy1 + $tolerance}]
}

# TARGETS
# Interfaces by port pattern and edge, macros by master with the edges they
# stand against, the side their pins face and the turns allowed.
switch $level {
  sdt_head {
    set utilization {48.0 56.0}
    set pin_edges {
      {pix_*} west
      {evt_* host_* mbist_* scan_* test_mode clk rst_n} east
    }
    set macro_rules {
      RM_IHPSG13_2P_512x32_* {north} south {R0}
      RM_IHPSG13_1P_512x32_* {south west} north {MX}
      RM_IHPSG13_1P_64x64_* {south} north {MX}
    }
    set chains {}
    for {set index 0} {$index < 18} {incr index} {
      lappend chains [list $index clk]
    }
    set signal_layers {Metal2 Metal5}
    set supply_layers {Metal1 Metal5 TopMetal1}
  }
  shimla_sdt {
    set utilization {}
    set pin_edges {
      {pix*} west
      {evt_* ahb_* hclk hresetn clk rst_n} east
      {test_mode scan_* tck tms tdi tdo tdo_en trst_n bsr_*} south
    }
    set macro_rules {
      RM_IHPSG13_1P_256x48_* {} east {R90 R270 MXR90 MYR90}
    }
    set chains {{72 clk} {73 clk} {74 clk} {75 hclk}}
    set signal_layers {Metal2 TopMetal1}
    set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
  }
  default {
    error "No targets for level $level."
  }
}
set pin_halo 20.0
set side_halo 10.0
set max_chain 400
set spare_reach 150.0
set pixel_strip 60.0

# CORE
# Rows are cut round the macros, so their outline is the core's.
set core {1e9 1e9 -1e9 -1e9}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# UTILIZATION
if {$utilization ne {}} {
  set area 0.0
  foreach inst [concat $macros $blocks $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set percent [expr {100.0 * $area / $core_area}]
  lassign $utilization low high
  verdict [expr {$percent >= $low && $percent <= $high}] \
    [format "utilization %.1f%% of the core, target %s to %s%%" $percent $low $high]
}

# MACROS
# The pins' edge comes from the LEF's signal pins as placed: the side of
# the outline that their centre lies closest to.
proc pin_side {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc on_edge {box edge} {
  lassign $box x0 y0 x1 y1
  set tolerance 0.5
  switch $edge {
    north { return [expr {abs($y1 - $::core_y1) < $tolerance}] }
    south { return [expr {abs($y0 - $::core_y0) < $tolerance}] }
    west { return [expr {abs($x0 - $::core_x0) < $tolerance}] }
    east { return [expr {abs($x1 - $::core_x1) < $tolerance}] }
  }
}

set hard_blockages {}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_microns [$blockage getBBox]]
  } else {
    lappend hard_blockages [box_microns [$blockage getBBox]]
  }
}

foreach {pattern edges facing turns} $macro_rules {
  set matched 0
  foreach inst $macros {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr matched
    set name [$inst getName]
    set box [box_microns [$inst getBBox]]
    verdict [expr {[$inst getOrient] in $turns}] "$name turned [$inst getOrient], allowed $turns"
    set side [pin_side $inst]
    verdict [expr {$side eq $facing}] "$name pins face $side, target $facing"
    foreach edge $edges {
      verdict [on_edge $box $edge] "$name flush with the core's $edge edge"
    }

    # Keep-out: a hard blockage over the macro and its halo, and no cell in it.
    lassign $box x0 y0 x1 y1
    set halo [dict create west $side_halo east $side_halo south $side_halo north $side_halo]
    dict set halo $facing $pin_halo
    set keep_out [list \
      [expr {max($core_x0, $x0 - [dict get $halo west])}] [expr {max($core_y0, $y0 - [dict get $halo south])}] \
      [expr {min($core_x1, $x1 + [dict get $halo east])}] [expr {min($core_y1, $y1 + [dict get $halo north])}]]
    set covered 0
    foreach blockage $hard_blockages {
      if {[contains $blockage $keep_out]} {
        set covered 1
      }
    }
    verdict $covered "$name keep-out of $pin_halo um at its pins and $side_halo um elsewhere is blocked"
    set intruders 0
    foreach cell $cells {
      if {[$cell isPlaced] && [overlap $keep_out [box_microns [$cell getBBox]]]} {
        incr intruders
      }
    }
    verdict [expr {$intruders == 0}] "$name keep-out holds no cells ($intruders found)"
  }
  verdict [expr {$matched > 0}] "$matched macro(s) of $pattern placed"
}

# CHANNELS
# A gap under 100 um between macros side by side must be blocked to cells,
# which would only crowd its mouth.
foreach first $macros {
  foreach second $macros {
    lassign [box_microns [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [box_microns [$second getBBox]] bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$gap <= 0 || $gap >= 100.0 || $high <= $low} {
      continue
    }
    set channel [list $ax1 $low $bx0 $high]
    set covered 0
    foreach blockage [concat $hard_blockages $soft_blockages] {
      if {[contains $blockage $channel]} {
        set covered 1
      }
    }
    verdict $covered [format "channel of %.1f um between %s and %s is blocked" $gap [$first getName] [$second getName]]
  }
}

# PARTITIONS
# At the top, the partition's copies stand in one column at the west edge,
# u_head0 at the north, at most 30 um apart, and the queue against their side.
# The column may stand one strap pitch in, behind the pixel ports' buffers.
if {$blocks ne {}} {
  set column [lsort -real -decreasing -index 1 [lmap inst $blocks {
    list $inst [microns [[$inst getBBox] yMin]]
  }]]
  set names [lmap entry $column {[lindex $entry 0] getName}]
  verdict [expr {$names eq [lsort -dictionary $names]}] "partitions from north to south: $names"
  set west [lsort -unique -real [lmap inst $blocks {microns [[$inst getBBox] xMin]}]]
  verdict [expr {[llength $west] == 1 && [lindex $west 0] - $core_x0 <= $pixel_strip + 0.01}] \
    "partitions share one column at the west edge (x = $west), at most $pixel_strip um in"
  for {set i 1} {$i < [llength $column]} {incr i} {
    set upper [[lindex $column [expr {$i - 1}] 0] getBBox]
    set lower [[lindex $column $i 0] getBBox]
    set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
    verdict [expr {$channel >= 0 && $channel <= 30.0}] [format "channel of %.1f um above %s" $channel [[lindex $column $i 0] getName]]
  }
  set partition_east [tcl::mathfunc::max {*}[lmap inst $blocks {microns [[$inst getBBox] xMax]}]]
  foreach inst $macros {
    set gap [expr {[microns [[$inst getBBox] xMin]] - $partition_east}]
    verdict [expr {$gap >= 0 && $gap <= 30.0}] [format "%s stands %.1f um east of the partitions" [$inst getName] $gap]
  }
}

# PINS
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
    south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  return [list [lindex [lsort -real -stride 2 -index 1 $distances] 0] [[$box getTechLayer] getName]]
}

set misplaced {}
set wrong_layer {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target {}
  foreach {patterns edge} $pin_edges {
    foreach pattern $patterns {
      if {$target eq {} && [string match $pattern $name]} {
        set target $edge
      }
    }
  }
  if {$target eq {}} {
    lappend unmatched $name
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  lassign [pin_edge $bterm] edge layer
  if {$edge ne $target} {
    lappend misplaced "$name ($edge, target $target)"
  }
  set expected [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
  if {$layer ne $expected} {
    lappend wrong_layer "$name ($layer)"
  }
}
proc listed {items} {
  if {$items eq {}} {
    return "none"
  }
  return [join [lrange $items 0 5] ", "]
}
verdict [expr {$unmatched eq {}}] "ports of no interface: [listed $unmatched]"
verdict [expr {$misplaced eq {}}] "pins off their interface's edge: [listed $misplaced]"
verdict [expr {$wrong_layer eq {}}] "pins off Metal3 at the sides and Metal2 at the ends: [listed $wrong_layer]"

# Pixel pins of head H stand beside that head.
foreach inst $blocks {
  if {![regexp {u_head(\d+)} [$inst getName] -> head]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set beside 1
  foreach bterm [$block getBTerms] {
    if {[string match "pix${head}_*" [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < $y0 || $y > $y1} {
        set beside 0
      }
    }
  }
  verdict $beside "pix${head}_* pins beside [$inst getName]"
}

# SCAN CHAINS
# Each chain is traced from its scan-in port through scan flops (SCD to Q)
# and buffers to its scan-out port; a hardened block passes it on from its
# own scan_in pin to the matching scan_out pin.
proc single_load_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set gate_clock [$driver findITerm CLK]
    if {[string match *lgcp* [[$driver getMaster] getName]] && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[single_load_cell $driver]} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set net [$pin getNet]
        }
      }
    } else {
      return {}
    }
  }
  return {}
}

proc first_stage {inst} {
  if {![regsub {stage1} [$inst getName] {stage2} second_name]} {
    return 0
  }
  set second [$::block findInst $second_name]
  return [expr {$second ne "NULL" && [[$inst findITerm Q] getNet] eq [[$second findITerm D] getNet]}]
}

set scan_flops 0
foreach cell $cells {
  if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    incr scan_flops
  }
}
# The next stop of chain INDEX after a net: a flop's SCD, a block's scan
# input or the chain's port, searched breadth first through buffers.
proc next_stop {net index} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && $front ne {}} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop $inst]
        }
        if {$inst in $::blocks && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          return [list block [[$inst findITerm "scan_out\[$inner\]"] getNet]]
        }
        if {[$iterm isInputSignal] && [single_load_cell $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_front [$out getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return {}
}

set chained 0
set traced 0
foreach chain $chains {
  lassign $chain index clock
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    verdict 0 "chain $index has a scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= 2 * $max_chain} {
    lassign [next_stop $net $index] kind stop
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      lappend flops $stop
      set net [[$stop findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      set net $stop
    } else {
      break
    }
  }
  incr chained [llength $flops]
  if {$ended} {
    incr traced
  }
  set clocks [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
  verdict [expr {$ended && [llength $flops] <= $max_chain && [llength $flops] > 0}] \
    "chain $index reaches scan_out\[$index\] through [llength $flops] flops, at most $max_chain"
  verdict [expr {$clocks eq [list $clock]}] "chain $index clocked by $clocks alone, target $clock"
  if {$flops ne {}} {
    verdict [expr {![first_stage [lindex $flops end]]}] "chain $index ends on [[lindex $flops end] getName], no synchronizer's first stage"
  }
}
verdict [expr {$traced == [llength $chains]}] "$traced of [llength $chains] chains traced"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# SPARE GROUPS
set spares {}
set spare_area 0.0
foreach region [$block getRegions] {
  if {[string match spare_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lassign [box_microns $box] x0 y0 x1 y1
      lappend spares [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set spare_area [expr {$spare_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}
if {$level eq "sdt_head"} {
  set cell_area 0.0
  set far 0
  set flops 0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    incr flops
    lassign [box_microns [$cell getBBox]] x0 y0 x1 y1
    set nearest 1e9
    foreach spare $spares {
      set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2 - [lindex $spare 0], ($y0 + $y1) / 2 - [lindex $spare 1]))}]
    }
    if {$nearest > $spare_reach} {
      incr far
    }
  }
  set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
  verdict [expr {$share >= 0.8 && $share <= 1.6}] [format "%d spare groups reserve %.2f%% of the cell area" [llength $spares] $share]
  verdict [expr {$far == 0}] "$far of $flops flops further than $spare_reach um from a spare group"
}

# SUPPLY TAPS
# At the top, three taps a rail on each of the north and south edges: each
# in the margin between the core and the die's edge, on a TopMetal2 wire of
# its net and under a supply pin of that net.
if {$level eq "shimla_sdt"} {
  set taps_file [expr {[info exists ::env(CHECK_TAPS)] ? $::env(CHECK_TAPS) : "flow/shimla_sdt/taps.toml"}]
  set source [open $taps_file]
  set current {}
  set taps {}
  foreach line [split [read $source] "\n"] {
    regexp {^sources\.(\w+)} $line -> current
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line] {
      lappend taps [list $current $layer $x $y]
    }
  }
  close $source
  lassign [box_microns [$block getCoreArea]] area_x0 area_y0 area_x1 area_y1
  foreach net_name {VDD VSS} {
    foreach edge {north south} {
      set count 0
      set landed 0
      set placed 0
      foreach tap $taps {
        lassign $tap name layer x y
        set tap_edge [expr {$y > ($die_y0 + $die_y1) / 2 ? "north" : "south"}]
        if {$name ne $net_name || $tap_edge ne $edge} {
          continue
        }
        incr count
        set in_margin [expr {$x > $die_x0 && $x < $die_x1 && \
          ($edge eq "north" ? $y > $area_y1 && $y < $die_y1 : $y < $area_y0 && $y > $die_y0)}]
        set on_wire 0
        foreach swire [[$block findNet $name] getSWires] {
          foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer && \
                $x >= [microns [$sbox xMin]] && $x <= [microns [$sbox xMax]] && \
                $y >= [microns [$sbox yMin]] && $y <= [microns [$sbox yMax]]} {
              set on_wire 1
            }
          }
        }
        set under_pin 0
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] && \
                  $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
                set under_pin 1
              }
            }
          }
        }
        incr landed $on_wire
        incr placed [expr {$in_margin && $under_pin}]
      }
      verdict [expr {$count == 3 && $landed == 3 && $placed == 3}] \
        "$net_name taps on the $edge edge: $count, $landed on the net's TopMetal2, $placed in the margin under a pin"
    }
  }
}

# ROUTING LAYERS
# The flow's settings against the targets and the specification's limits.
lassign $signal_layers bottom top
verdict [expr {$::env(MIN_ROUTING_LAYER) eq $bottom && $::env(MAX_ROUTING_LAYER) eq $top}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $bottom to $top"
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "([^"]+)"} $text -> limit_top
regexp {top_supply_layer = "([^"]+)"} $text -> limit_supply
verdict [expr {$limit_top eq $top && $limit_supply eq [lindex $supply_layers end]}] \
  "limits name $limit_top for signals and $limit_supply for supply"
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -unique $layers]
set stray [lmap layer $layers {expr {$layer in $supply_layers ? [continue] : $layer}}]
verdict [expr {$layers ne {} && $stray eq {}}] "supply grid on $layers, allowed $supply_layers"

puts "$failures failed"
exit [expr {$failures > 0}]

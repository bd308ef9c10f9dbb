# PIXEL INPUT ECO ON THE ROUTED TOP
# At 135 MHz the pixel port leaves 1.50 ns inside the chip, and the top's
# hold repair, which works at the fast corner with the flow's hold margin,
# puts up to four buffers in front of a pixel input. An sg13g2_buf_1 costs
# about 0.10 ns at slow for 0.04 ns at fast. On the routed top of commit bb588e1
# the sign-off's timing at 135 MHz missed by 0.001 ns on pix2_data[14],
# behind four such buffers, with +0.143 ns of hold at fast.
#
# Each round of this stage takes one hold buffer out of each pixel input
# whose setup slack at slow is under ECO_SETUP_BELOW and whose hold slack at
# fast is over ECO_HOLD_ABOVE, both by the flow's own extraction of the
# routed wires: the hold buffer inside the row furthest from the port. Decap
# and fill cells take the buffer's place, the nets that changed are routed
# again, and the stage stops with an error if any of those inputs ends with
# less hold than ECO_HOLD_FLOOR, or with less setup slack than before. The
# next round, up to ECO_ROUNDS, starts from that extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set setup_below $::env(ECO_SETUP_BELOW)
set hold_above $::env(ECO_HOLD_ABOVE)
set hold_floor $::env(ECO_HOLD_FLOOR)

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_extract.spef
  write_spef $spef
  read_spef $spef
}

# Slack through a pin, the worst over the loaded corners: setup binds at
# slow, hold at fast.
proc eco_slack {pin side} {
  set value [get_property [get_pins $pin] slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "ECO: no $side slack at $pin"
  }
  return $value
}

# The buffers in a row behind a port, nearest the port first: the input
# buffer and the hold buffers, in either order, up to the partition's pin.
proc eco_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      # Antenna diodes hang on a net without driving anything.
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { break }
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

eco_extract
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [regexp {^pix[0-9]+_(data\[[0-9]+\]|valid|last)$} $name]} {
    lappend ports $name
  }
}
if {[llength $ports] != 72} {
  error "ECO: [llength $ports] pixel inputs found, 72 expected"
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set chosen {}
  foreach port [lsort -dictionary $ports] {
    set chain [eco_chain $port]
    # Only a hold buffer inside the row can go: the first keeps the port's own
    # net, and the resizer keeps the last, which drives the partition's pin.
    set holds {}
    foreach inst [lrange $chain 1 end-1] {
      if {[string match hold* [$inst getName]]} { lappend holds $inst }
    }
    utl::info FLW 969 "ECO: $port drives [llength $chain] buffers in a row, [llength $holds] hold buffers inside it"
    if {$holds eq {}} { continue }
    set pin [[lindex $chain 0] getName]/A
    set setup [eco_slack $pin max]
    set hold [eco_slack $pin min]
    if {$setup < $setup_below && $hold > $hold_above} {
      set names [lreverse [lmap inst $holds { $inst getName }]]
      lappend chosen [list $port $setup $hold $names $pin]
    }
  }
  utl::info FLW 970 "ECO round $round: [llength $chosen] of [llength $ports] pixel inputs under $setup_below ns setup with over $hold_above ns hold"

  if {$chosen eq {}} {
    break
  }
  set db [ord::get_db]
  set fillers [lmap name {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} { $db findMaster $name }]
  global_route -start_incremental
  set touched {}
  set taken {}
  foreach row $chosen {
    lassign $row port setup hold names pin
    # The hold buffer furthest from the port goes; the resizer refuses one
    # that it keeps as a port buffer, and the next one nearer the port is
    # tried instead.
    set name {}
    foreach candidate $names {
      set inst [$block findInst $candidate]
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set end [$box xMax]
      set orient [$inst getOrient]
      set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
      remove_buffers [get_cells $candidate]
      if {[$block findInst $candidate] eq "NULL"} {
        set name $candidate
        break
      }
    }
    if {$name eq {}} {
      utl::warn FLW 974 "ECO: $port keeps its hold buffers, none of which the resizer removes"
      continue
    }
    lappend taken [list $port $setup $hold $name $pin]
    # Whichever of the two nets survives, its wires go and it is routed again.
    foreach net $nets {
      if {[$block findNet $net] ne "NULL"} { lappend touched $net }
    }
    # Decap first, then fill, across the buffer's whole footprint.
    set count 0
    foreach master $fillers {
      while {$x + [$master getWidth] <= $end} {
        set cell [odb::dbInst_create $block $master ECO_FILL_${name}_[incr count]]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
      }
    }
    if {$x != $end} {
      error "ECO: $name's footprint is not filled"
    }
    utl::info FLW 971 "ECO: $port, setup [format %.4f $setup] ns, hold [format %.4f $hold] ns: $name taken out"
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }

  eco_extract
  set failed 0
  foreach row $taken {
    lassign $row port setup hold name pin
    set new_setup [eco_slack $pin max]
    set new_hold [eco_slack $pin min]
    utl::info FLW 972 "ECO: $port setup [format %.4f $setup] -> [format %.4f $new_setup] ns, hold [format %.4f $hold] -> [format %.4f $new_hold] ns"
    if {$new_hold < $hold_floor || $new_setup <= $setup} {
      utl::warn FLW 973 "ECO: $port fails the stage's bounds"
      incr failed
    }
  }
  if {$failed} {
    error "ECO: $failed pixel inputs out of bounds"
  }
}
file delete $::env(RESULTS_DIR)/5_eco_extract.spef
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

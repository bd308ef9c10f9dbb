# SCAN CHAINS
# A chain takes one of a clock's horizontal bands of equal count and walks
# it as a serpentine of an even number of rows, so that it leaves and
# returns on the east edge, where its ports are.
source [file join [file dirname [info script]] scan_clock.tcl]
if {![info exists ::scan_chains]} {
  set ::scan_chains {}
  for {set index 0} {$index < 18} {incr index} {
    lappend ::scan_chains [list $index clk]
  }
}
set max_length 400

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_first_stage {inst} {
  set name [$inst getName]
  if {![regsub {stage1} $name {stage2} second_name]} {
    return 0
  }
  set second [[ord::get_db_block] findInst $second_name]
  if {$second eq "NULL"} {
    return 0
  }
  return [expr {[[$inst findITerm Q] getNet] eq [[$second findITerm D] getNet]}]
}

proc ::scan_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return 0
    }
  }
  return 1
}

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || \
      [scan_clock_root [$inst findITerm SCE]] ne "scan_en"} {
    continue
  }
  dict lappend flops [scan_clock_root [$inst findITerm CLK]] $inst
}
set chain_clocks [lsort -unique [lmap chain $::scan_chains {lindex $chain 1}]]
foreach clock [dict keys $flops] {
  if {$clock ni $chain_clocks} {
    utl::error FLW 914 "[llength [dict get $flops $clock]] scan flops on clock '$clock' have no chain."
  }
}

foreach clock $chain_clocks {
  # Chains of this clock, ordered by the height of their ports.
  set chains {}
  foreach chain $::scan_chains {
    lassign $chain index chain_clock
    if {$chain_clock eq $clock} {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      lappend chains [list $index [lindex [$scan_in getFirstPinLocation] 2]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set count [llength $chains]

  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [scan_centre $inst] x y
    lappend members [list $inst $x $y]
  }
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  if {$total > $count * $max_length} {
    utl::error FLW 915 "$total flops on $clock do not fit $count chains of $max_length."
  }

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set band_members [lrange $members $first $last]
    set height [expr {([lindex $band_members end 2] - [lindex $band_members 0 2]) / $dbu}]
    set rows [expr {max(2, 2 * round($height / 40.0))}]

    # Serpentine, from the band's top row west and back east.
    set order {}
    set size [llength $band_members]
    for {set row 0} {$row < $rows} {incr row} {
      set row_members [lrange $band_members \
        [expr {($rows - 1 - $row) * $size / $rows}] [expr {($rows - $row) * $size / $rows - 1}]]
      if {$row % 2 == 0} {
        set row_members [lsort -integer -decreasing -index 1 $row_members]
      } else {
        set row_members [lsort -integer -index 1 $row_members]
      }
      lappend order {*}[lmap member $row_members {lindex $member 0}]
    }

    # A chain must not end on a synchronizer's first stage.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![scan_first_stage [lindex $order $tail]]} {
        break
      }
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # STITCH
    set index [lindex $chains $band 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # The port's tie-off from synthesis goes, and the last Q drives it.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      while {$old ne "NULL" && [scan_unused $old]} {
        set next "NULL"
        foreach pin [$old getITerms] {
          set cell [$pin getInst]
          foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set next [$input getNet]
            }
          }
          odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $old
        set old $next
      }
    }
    $scan_out connect $net
    utl::info FLW 912 "Chain $index on $clock: [llength $order] flops."
  }
}

# CLOCK GATES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::scan_clock_gates && \
      [scan_clock_root [$inst findITerm SCE]] ne "scan_en"} {
    utl::warn FLW 913 "Clock gate [$inst getName] has its test enable off scan_en."
  }
}

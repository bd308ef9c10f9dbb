# SCAN FLOPS
# Every flop on a scanned clock becomes its scan twin (the same name with an
# s in front), with the scan enable on SCE and, until the chains are
# stitched, its own Q on SCD. The database swap refuses masters with more
# pins, so each flop is rebuilt under its own name.
source [file join [file dirname [info script]] scan_clock.tcl]
if {![info exists ::scan_clocks]} {
  set ::scan_clocks {clk}
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  if {[scan_clock_root [$inst findITerm CLK]] ni $::scan_clocks} {
    incr skipped
    continue
  }
  set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
  if {$twin eq "NULL"} {
    utl::error FLW 904 "[$master getName] has no scan twin."
  }

  set name [$inst getName]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  set q [[$scan findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block ${name}_q]
    [$scan findITerm Q] connect $q
  }
  [$scan findITerm SCD] connect $q
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 905 "$swapped flops replaced by scan flops, $skipped on unscanned clocks left."

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low. Shifting
# needs them open, so that enable joins scan_en; a gate whose enable comes
# from elsewhere is left as the RTL has it.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::scan_clock_gates} {
    lappend gates $inst
  }
}
set opened 0
set ties {}
foreach inst $gates {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  set tie {}
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match *tielo* [[[$pin getInst] getMaster] getName]]} {
        set tie [$pin getInst]
      }
    }
  }
  if {$net ne "NULL" && $tie eq {}} {
    continue
  }
  $sce disconnect
  $sce connect $scan_enable
  if {$tie ne {}} {
    dict set ties $tie $net
  }
  incr opened
}
dict for {tie net} $ties {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 906 "$opened clock gates opened by scan_en."

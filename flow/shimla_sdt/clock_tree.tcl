source [file join [file dirname [info script]] spare_cells.tcl]

# SPARE FLOP CLOCKS
# A spare flop with no register of clk within reach takes the clock of the
# nearest register instead. On clk, the groups among the TAP's southern
# registers stretch the clk tree 2.3 mm south of its port, and the tree
# builder then delays every register of clk to match that far branch.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set reach 150.0
set registers {}
foreach port {clk hclk tck} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*df* [[$inst getMaster] getName]] \
        && ![string match spare_*_flop [$inst getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $net $x $y]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found spare_x spare_y
  set nearest {}
  set distance Inf
  set clock_distance Inf
  foreach register $registers {
    lassign $register net x y
    set length [expr {hypot($x - $spare_x, $y - $spare_y) / $dbu}]
    if {$length < $distance} {
      set distance $length
      set nearest $net
    }
    if {$net eq $clock_net} {
      set clock_distance [expr {min($clock_distance, $length)}]
    }
  }
  if {$clock_distance > $reach && [$pin getNet] ne $nearest} {
    $pin disconnect
    $pin connect $nearest
    utl::info FLW 952 "[$inst getName] takes [$nearest getName]."
  }
}

# PARTITION CLOCK PINS
# The partitions' clock pins leave clk for the tree step and join a trunk of
# their own after it (clock_balance.tcl). Left on clk, they make the tree
# builder hold back the top's registers by the partitions' insertion, with a
# long chain of small cells.
set partition_master sdt_head
set clock_port [$block findBTerm clk]
set taken 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $partition_master} {
    $iterm disconnect
    incr taken
  }
}
if {!$taken} {
  utl::error FLW 950 "clk reaches no $partition_master partition."
}

# TRUNK LAYERS
# Clock nets that reach no register or block pin, the trunks and the upper
# levels of every tree, are routed on Metal4 and Metal5.
set_routing_layers -clock Metal4-Metal5

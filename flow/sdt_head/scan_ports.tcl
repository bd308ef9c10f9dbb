# SCAN PORT BUFFERS
# The chains reach their ports only after buffer_ports has run, so every
# scan port gets its own buffer here, beside its pin. Placement then
# legalises them with the rest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set margin [expr {2 * [$buffer_master getWidth]}]

set count 0
foreach port [$block getBTerms] {
  if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$port getName] -> kind index]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Port [$port getName] has no net."
  }

  set buffer [odb::dbInst_create $block $buffer_master ${kind}_buffer_$index]
  set inner [odb::dbNet_create $block ${kind}_buffered_$index]
  if {$kind eq "scan_in"} {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }

  lassign [$port getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $margin, $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect

utl::info FLW 962 "$count scan ports buffered."

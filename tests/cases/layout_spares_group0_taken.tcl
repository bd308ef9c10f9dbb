# Group 0's last gate wired into logic as well, which leaves the flops that
# only group 0 reaches without a group in reach.
set inverter [[ord::get_db_block] findInst spare_0_inverter]
set input [$inverter findITerm A]
$input disconnect
$input connect [[ord::get_db_block] findNet _0733_]

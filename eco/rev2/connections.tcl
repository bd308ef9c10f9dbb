# SPARE CELLS TAKEN UP
# Group 8 gives its flop and all three gates and stops counting as a group,
# since every flop that it reaches has another group within reach. Each other
# group keeps a tied flop, its buffer and one gate.
set eco_spares {
  spare_8_flop
  spare_8_nand spare_8_nor spare_8_inverter
  spare_0_nand spare_0_nor
  spare_5_inverter spare_5_nor
  spare_3_nand spare_3_nor
  spare_6_nand spare_6_nor
  spare_2_inverter spare_2_nor
}

# FREED CELLS
# The inverter that drove rsp_rdata[1] is left idle by the new CHIP_ID bit 1
# and drives rsp_rdata[9] instead.
set eco_reused {_2785_}

# NEW NETS
set eco_nets {
  eco_status_held eco_status_reset_n eco_stage2_n eco_status_next eco_status_kept_n eco_queue_not_full
  eco_global_write eco_status_clear_n eco_status_low eco_status_read eco_rdata9_n eco_rdata9_next
  eco_hwrite_n eco_hwrite_not_status
}

# CONNECTIONS
# Instance, pin and the net it joins; every pin listed leaves its old net.
set eco_connections {
  _2785_ A eco_rdata9_n
  _2785_ Y eco_rdata9_next
  spare_0_nand A _0757_
  spare_0_nand B _0821_
  spare_0_nand Y _0758_

  _2707_ A1 _0734_
  _2711_ A2 spare_0_low

  {u_tap.dr[28]$_DFFE_PN0P_} D _2237_
  {u_tap.dr[29]$_DFFE_PN0P_} D _2235_
  _4262_ B _2236_
  _4264_ A _2230_

  spare_5_inverter A net514
  spare_5_inverter Y eco_hwrite_n
  spare_5_nor A eco_hwrite_n
  spare_5_nor B net468
  spare_5_nor Y eco_hwrite_not_status
  _4059_ D eco_hwrite_not_status

  spare_2_inverter A {u_clk_reset.stage2}
  spare_2_inverter Y eco_stage2_n
  spare_2_nor A net2280
  spare_2_nor B eco_stage2_n
  spare_2_nor Y eco_status_reset_n
  spare_8_flop RESET_B eco_status_reset_n

  spare_6_nor A _0675_
  spare_6_nor B net1354
  spare_6_nor Y eco_global_write
  spare_6_nand A eco_global_write
  spare_6_nand B {u_ahb_port.cmd_wdata[9]}
  spare_6_nand Y eco_status_clear_n
  spare_8_nand A eco_status_held
  spare_8_nand B eco_status_clear_n
  spare_8_nand Y eco_status_kept_n
  spare_8_inverter A {u_event_merge.queue_count[8]}
  spare_8_inverter Y eco_queue_not_full
  spare_3_nand A eco_queue_not_full
  spare_3_nand B eco_status_kept_n
  spare_3_nand Y eco_status_next
  spare_8_flop D eco_status_next

  spare_8_flop Q eco_status_held
  spare_3_nor A eco_status_held
  spare_3_nor B {u_event_merge.queue_count[8]}
  spare_3_nor Y eco_status_low
  spare_8_nor A _0733_
  spare_8_nor B eco_status_low
  spare_8_nor Y eco_status_read
  spare_0_nor A _0816_
  spare_0_nor B eco_status_read
  spare_0_nor Y eco_rdata9_n
  {u_host_fanout.rsp_rdata[9]$_DFFE_PP0P_} D eco_rdata9_next
}

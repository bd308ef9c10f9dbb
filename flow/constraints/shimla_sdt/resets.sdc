# RESETS
# Each reset is asynchronous to its clock and gets no hold check. In
# functional operation it reaches the registers through its own synchronizer
# alone: the partitions' views hold test_mode at 0, so their rst_n pins show
# only theirs. We bound that way to half of the clock's period, which leaves
# the other half to the partitions' own distribution.
set rst_n_synchronizers [get_pins {u_clk_reset.stage*/RESET_B u_head*/rst_n}]
set hresetn_synchronizers [get_pins {u_hclk_reset.stage*/RESET_B}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_synchronizers [expr {$core_period_ns / 2.0}]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_synchronizers 5.0
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 25.0
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# In test mode each synchronizer passes its port straight to the registers,
# and the tester changes a reset only between shift cycles, so this bypass is
# bounded by the shift period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 40.0

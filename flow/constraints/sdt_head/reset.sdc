# RESET
# rst_n is asynchronous to clk. We bound it to half of the core period, which
# leaves the other half to the top's distribution, and give it no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$core_period_ns / 2.0}]
set_false_path -hold -from [get_ports rst_n]

# CLOCKS
source flow/constraints/common/core_period.sdc
create_clock -name clk -period $core_period_ns [get_ports clk]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc

# TEST MODE
# test_mode is set before a test starts and held while the clocks run, and
# every sign-off mode fixes it by case analysis. Here it keeps its port budget
# and loses only its hold check. A looser bound would be an exception on every
# register's clear, through the reset bypass, and synthesis leaves the enables
# of registers behind such a clear as multiplexers.
set_false_path -hold -from [get_ports test_mode]

# RESET
# The sign-off modes bound rst_n as an asynchronous input (reset.sdc). For
# synthesis and repair it is a port with the same half period against the
# clock, so that the clears count as timed. Its assertion has no hold check.
set reset_clock [at_mean_arrival clk]
set_input_delay {*}$reset_clock -max [expr {$core_period_ns / 2.0}] [get_ports rst_n]
set_input_delay {*}$reset_clock -min 0.0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

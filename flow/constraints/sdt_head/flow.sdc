# CLOCKS
source flow/constraints/common/core_period.sdc
create_clock -name clk -period $core_period_ns [get_ports clk]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc

# PIXEL PORT, LAYOUT MARGIN
# At 135 MHz the pixel port leaves 1.50 ns inside the chip. Each level's own
# timing counts the port from its own registers' mean arrival, flat timing
# from the mean of every register, and the partition's view stands for its
# paths at the top; after the partition's part and the top's wires and hold
# buffers, flat timing missed by 0.025 ns on pix_valid to the ready flop.
# The layout gives the partition's part of the pixel paths 0.15 ns less than
# the derived 6.0 ns, so that repair leaves that margin to the chip; the
# sign-off modes keep the derived budgets.
set_input_delay {*}$outside -max 6.15 $pixel_inputs
set_output_delay {*}$outside -max 6.15 [get_ports pix_ready]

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

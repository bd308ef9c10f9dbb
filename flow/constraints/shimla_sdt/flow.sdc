# CLOCKS
source flow/constraints/common/core_period.sdc
create_clock -name clk -period $core_period_ns [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/shimla_sdt/ports.sdc
source flow/constraints/shimla_sdt/scan_idle.sdc

# TEST MODE
# test_mode is set before a test starts and held while the clocks run, and
# every sign-off mode fixes it by case analysis. Here it keeps its port budget
# and loses only its hold check. A looser bound would be an exception on every
# register's clear, through the reset bypasses, and synthesis leaves the
# enables of registers behind such a clear as multiplexers.
set_false_path -hold -from [get_ports test_mode]

# RESETS
# The sign-off modes bound each reset as an asynchronous input (resets.sdc).
# For synthesis and repair each is a port with the same bound against its own
# clock, so that the clears count as timed. Their assertion has no hold check.
set reset_core [at_mean_arrival clk]
set reset_fabric [at_mean_arrival hclk]
set reset_jtag [at_mean_arrival tck]
set_input_delay {*}$reset_core -max [expr {$core_period_ns / 2.0}] [get_ports rst_n]
set_input_delay {*}$reset_core -min 0.0 [get_ports rst_n]
set_input_delay {*}$reset_fabric -max 5.0 [get_ports hresetn]
set_input_delay {*}$reset_fabric -min 0.0 [get_ports hresetn]
set_input_delay {*}$reset_jtag -max 25.0 [get_ports trst_n]
set_input_delay {*}$reset_jtag -min 0.0 [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# EVENT OUTPUTS
# Flat timing counts the port budgets from the mean arrival over every
# register, the partitions' included, which at the fast corner stands up to
# 0.2 ns after the top's own. The event outputs leave from the top's own
# registers, so repair keeps 0.25 ns more hold on them than the budget asks.
set_output_delay {*}$reset_core -min -0.25 [get_ports {evt_data[*] evt_valid}]

# SCAN INPUTS
# Shift mode times scan_in with a minimum delay of 0 against the core
# clock, and the partitions' registers behind their scan_in pins see the
# clock after the top's own at the fast corner. Repair keeps that hold here,
# so the idle bound's hold exception on scan_in is taken back.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$reset_core -min 0.0 [get_ports {scan_in[*]}]

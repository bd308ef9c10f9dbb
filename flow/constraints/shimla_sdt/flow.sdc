# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/shimla_sdt/ports.sdc
source flow/constraints/shimla_sdt/scan_idle.sdc

# TEST MODE
# test_mode is set before a test starts and held while the clocks run, and
# every sign-off mode fixes it by case analysis. For repair we bound it to the
# shift period instead of a budget, and drop its hold check.
set_max_delay 40.0 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

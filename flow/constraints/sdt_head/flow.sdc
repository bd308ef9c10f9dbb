# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc

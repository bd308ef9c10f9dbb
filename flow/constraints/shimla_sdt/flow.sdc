# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# The test controls stay free here, so that repair sees the shift paths and
# the scan enable tree as well as the functional ones.
source flow/constraints/common/margins.sdc
source flow/constraints/shimla_sdt/ports.sdc
source flow/constraints/shimla_sdt/scan_idle.sdc

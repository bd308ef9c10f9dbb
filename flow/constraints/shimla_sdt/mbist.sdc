# CLOCKS
source flow/constraints/common/core_period.sdc
create_clock -name clk -period $core_period_ns [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# MODE
# Memory BIST runs with the test controls low, started from the TAP.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common/margins.sdc
source flow/constraints/shimla_sdt/ports.sdc
source flow/constraints/shimla_sdt/resets.sdc
source flow/constraints/shimla_sdt/scan_idle.sdc

# CLOCKS
source flow/constraints/common/core_period.sdc
create_clock -name clk -period $core_period_ns [get_ports clk]

# MODE
# Functional operation holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc
source flow/constraints/sdt_head/reset.sdc

# CLOCKS
# The tester shifts at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]

# MODE
# Scan shift: test mode on and every chain shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc
source flow/constraints/sdt_head/reset.sdc

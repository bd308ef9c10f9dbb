# CLOCKS
# The reset bounds below take half of the core period, so this mode reads
# the period too, though its clocks run at the tester's rate.
source flow/constraints/common/core_period.sdc
# The tester shifts at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]

# MODE
# Scan shift: test mode on and every chain shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common/margins.sdc
source flow/constraints/sdt_head/ports.sdc
source flow/constraints/sdt_head/reset.sdc

# CLOCKS
# The reset bounds below take half of the core period, so this mode reads
# the period too, though its clocks run at the tester's rate.
source flow/constraints/common/core_period.sdc
# The tester drives clk and hclk at 25 MHz. The TAP is held in reset, and tck
# stays within the same period.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

# MODE
# Scan shift: test mode on and every chain shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common/margins.sdc
source flow/constraints/shimla_sdt/ports.sdc
source flow/constraints/shimla_sdt/resets.sdc
source flow/constraints/shimla_sdt/scan_shift.sdc

include = ["signoff/sdt_head.limits.toml", "signoff/sdt_head.common.toml"]

# The main sign-off, at the specification's 115 MHz.
# MODES
# Every mode reads the core period from CORE_PERIOD_NS; shift mode keeps the
# tester's 40 ns clock and takes the period only for its reset bound.
[[mode]]
name = "func"
sdc = ["flow/constraints/sdt_head/func.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/sdt_head/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "capture"
sdc = ["flow/constraints/sdt_head/capture.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/sdt_head/mbist.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

# GOALS
# Release 1.2's power aim at the workload, 30% under revision 3's 39.15 mW.
[[goal]]
figure = "power_mw"
max = 27.4

# The figure stays within 5% of release 1.2's 20.76 mW.
[[goal]]
figure = "power_mw"
max = 21.8

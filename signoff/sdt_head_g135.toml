include = ["signoff/sdt_head.limits.toml", "signoff/sdt_head.common.toml"]
name = "sdt_head-g135"

# The 135 MHz speed grade, on the same layout as the main sign-off. The
# locked period is a ceiling, which 7.407 ns meets.
# MODES
# Every mode reads the core period from CORE_PERIOD_NS; shift mode keeps the
# tester's 40 ns clock and takes the period only for its reset bound.
[[mode]]
name = "func"
sdc = ["flow/constraints/sdt_head/func.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/sdt_head/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "capture"
sdc = ["flow/constraints/sdt_head/capture.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/sdt_head/mbist.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

# POWER
# The workload runs at the grade's period; the bench takes the first
# +period_ns that it is given.
[power]
workload = "+test=workload +period_ns=7.407"

# GOALS
# The grade's period in the main mode; the other modes read the same variable.
[[goal]]
figure = "period_ns"
max = 7.407

# The grade's power aim at the workload: release 1.2's dynamic power
# scaled to 135 MHz, with margin.
[[goal]]
figure = "power_mw"
max = 25.6

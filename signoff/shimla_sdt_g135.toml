include = ["signoff/shimla_sdt.limits.toml", "flow/shimla_sdt/taps.toml", "signoff/shimla_sdt.common.toml"]
name = "shimla_sdt-g135"

# The 135 MHz speed grade, on the same layout as the main sign-off. The
# locked periods are ceilings, which 7.407 ns meets.
# MODES
# Every mode reads the core period from CORE_PERIOD_NS; shift mode keeps the
# tester's 40 ns clocks and takes the period only for its reset bound.
[[mode]]
name = "func"
sdc = ["flow/constraints/shimla_sdt/func.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shimla_sdt/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "capture"
sdc = ["flow/constraints/shimla_sdt/capture.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/shimla_sdt/mbist.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

# The partition's timing views are the top's own, written from its database
# with test_mode held at 0. Its power, IR currents and levels verdict come
# from the partition's whole run of the same grade.
[[macro]]
name = "sdt_head"
lef = "build/sdt_head/views/sdt_head.lef"
gds = "build/sdt_head/final/sdt_head.gds"
lib = { slow = "build/shimla_sdt/views/sdt_head_slow.lib", typical = "build/shimla_sdt/views/sdt_head_typ.lib", fast = "build/shimla_sdt/views/sdt_head_fast.lib" }
report = "build/signoff/sdt_head-g135/report.json"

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

# The grade's power aim for the chip at the workload: release 1.2's dynamic
# power scaled to 135 MHz, with margin.
[[goal]]
figure = "power_mw"
max = 106.0

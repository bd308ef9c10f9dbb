include = ["signoff/shimla_sdt.limits.toml", "flow/shimla_sdt/taps.toml", "signoff/shimla_sdt.common.toml"]

# The main sign-off, at the specification's 115 MHz.
# MODES
# Every mode reads the core period from CORE_PERIOD_NS; shift mode keeps the
# tester's 40 ns clocks and takes the period only for its reset bound.
[[mode]]
name = "func"
sdc = ["flow/constraints/shimla_sdt/func.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shimla_sdt/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "capture"
sdc = ["flow/constraints/shimla_sdt/capture.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/shimla_sdt/mbist.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

# The partition's timing views are the top's own, written from its database
# with test_mode held at 0. Its power, IR currents and levels verdict come
# from the partition's whole run of the same grade.
[[macro]]
name = "sdt_head"
lef = "build/sdt_head/views/sdt_head.lef"
gds = "build/sdt_head/final/sdt_head.gds"
lib = { slow = "build/shimla_sdt/views/sdt_head_slow.lib", typical = "build/shimla_sdt/views/sdt_head_typ.lib", fast = "build/shimla_sdt/views/sdt_head_fast.lib" }
report = "build/signoff/sdt_head/report.json"

# GOALS
# Release 1.2's power aim for the chip at the workload, 30% under revision
# 3's 161.5 mW.
[[goal]]
figure = "power_mw"
max = 113.0

# The figure stays within 5% of release 1.2's 85.95 mW.
[[goal]]
figure = "power_mw"
max = 90.2

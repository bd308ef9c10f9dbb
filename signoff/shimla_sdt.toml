include = ["signoff/shimla_sdt.limits.toml", "flow/shimla_sdt/taps.toml", "signoff/shimla_sdt.common.toml"]
design = "designs/shimla_sdt.json"

# The routed layout and its filled GDS, with the four partitions merged.
[files]
synth = "build/shimla_sdt/synth/shimla_sdt.v"
def = "build/shimla_sdt/routed/shimla_sdt.def"
gds = "build/shimla_sdt/routed/shimla_sdt.gds"

# GOALS
# Release 1.2's power aim for the chip at the workload, 30% under revision
# 3's 161.5 mW.
[[goal]]
figure = "power_mw"
max = 113.0

include = ["signoff/shimla_sdt.limits.toml", "flow/shimla_sdt/taps.toml", "signoff/shimla_sdt.common.toml"]
design = "designs/shimla_sdt.json"

# The routed layout and its filled GDS, with the four partitions merged.
[files]
synth = "build/shimla_sdt/synth/shimla_sdt.v"
def = "build/shimla_sdt/routed/shimla_sdt.def"
gds = "build/shimla_sdt/routed/shimla_sdt.gds"

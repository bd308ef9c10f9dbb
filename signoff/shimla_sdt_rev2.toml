include = ["signoff/shimla_sdt.limits.toml", "flow/shimla_sdt/taps.toml", "signoff/shimla_sdt.common.toml"]
name = "shimla_sdt-rev2"
design = "designs/shimla_sdt_rev2.json"

# Revision 2, a metal-only ECO of the routed 1.0 top. Its netlist is proved
# against the patched RTL synthesized alone.
[files]
synth = "build/eco/rev2/synth/shimla_sdt.v"
def = "build/eco/rev2/routed/shimla_sdt.def"
gds = "build/eco/rev2/routed/shimla_sdt.gds"

# Spare cells take the new logic up, so the netlist changes and nothing else
# of the base layers may. The nets whose pins changed are routed again on
# Metal1 to Metal5 and Via1 to Via4, and the router may move a few wires
# beside them there. The layers listed are those held exactly as released.
[frozen]
start = "build/shimla_sdt/routed/shimla_sdt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: the logic changes through spare cells and their wires on Metal1 to Metal5 and Via1 to Via4, so the top metals and their vias keep their masks"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

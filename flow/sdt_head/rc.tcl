# VIAS
# Resistance a cut in kohm, as sign-off's extraction sets it on the database
# before it extracts: the technology LEF's values. The platform's RC script
# gives a tenth of them, and set_layer_rc -via also writes them into the
# database, so the flow's own extraction took them too.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# ROUTING LAYERS
# Resistance per um of a minimum-width wire from the kit's OpenRCX pattern
# rules, which sign-off extracts with. Capacitance per um is the platform's
# fitted value: the rules have none that does not depend on the neighbours.
# Metal1 gets next to none, as there, where the fit came out negative.
# TopMetal1 and TopMetal2 keep the technology LEF's values.
set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 1E-10
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 8.57431E-05

# PLACEMENT ESTIMATES
# The platform's fitted values per um. With the cuts above they put the
# placement estimate of signal resistance within 4% of sign-off's.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

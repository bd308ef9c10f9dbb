# SCAN CHAINS
# Chains 0 to 74 shift on clk and chain 75 on hclk, at the tester's 25 MHz.
set core_chains {}
for {set chain 0} {$chain < 75} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core -max 16.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 16.0 [get_ports {scan_in[75]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[75]}]
set_output_delay {*}$fabric -max 16.0 [get_ports {scan_out[75]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[75]}]

# SCAN CHAINS
# Outside shift mode the chains carry nothing that is sampled, and they run
# from the south edge to all four partitions. We bound them to the shift
# period instead of a budget, and drop their hold checks.
set_max_delay -from [get_ports {scan_in[*]}] 40.0
set_max_delay -to [get_ports {scan_out[*]}] 40.0
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

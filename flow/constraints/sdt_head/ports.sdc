# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel stream, west edge
set pixel_inputs [get_ports {pix_data[*] pix_last pix_valid}]
set_input_delay {*}$outside -max 6.0 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 6.0 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Events, host requests and BIST commands, east edge
set east_inputs [get_ports {evt_ready host_req host_write host_addr[*] host_wdata[*] mbist_en mbist_clear mbist_cmd[*] mbist_addr[*] mbist_data}]
set east_outputs [get_ports {evt_data[*] evt_valid host_ack host_err host_rdata[*] mbist_fail[*] mbist_drained}]
set_input_delay {*}$outside -max 4.5 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 4.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Test controls and scan chains, east edge
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

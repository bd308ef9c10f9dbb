# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl

# Pixel streams, west edge, clk
set core [at_mean_arrival clk]
set pixel_inputs [get_ports {pix*_data[*] pix*_last pix*_valid}]
set_input_delay {*}$core -max 5.65 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 5.65 [get_ports {pix*_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {pix*_ready}]

# Events, east edge, clk
set_input_delay {*}$core -max 3.9 [get_ports evt_ready]
set_input_delay {*}$core -min 0.0 [get_ports evt_ready]
set_output_delay {*}$core -max 3.9 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {evt_data[*] evt_valid}]

# AHB-Lite, east edge, hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Test controls, south edge, clk
set_input_delay {*}$core -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# JTAG and the boundary-scan register, south edge, tck
set jtag [at_mean_arrival tck]
set jtag_inputs [get_ports {tms tdi bsr_tdo}]
set jtag_outputs [get_ports {tdo tdo_en bsr_select bsr_capture bsr_shift bsr_update bsr_mode}]
set_input_delay {*}$jtag -max 10.0 $jtag_inputs
set_input_delay {*}$jtag -min 0.0 $jtag_inputs
set_output_delay {*}$jtag -max 10.0 $jtag_outputs
set_output_delay {*}$jtag -min 0.0 $jtag_outputs

# CROSSINGS
# clk, hclk and tck are asynchronous. Every crossing goes through a
# synchronizer or is held data behind one, so we bound it to one core clock
# period and give it no hold check.
set core_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

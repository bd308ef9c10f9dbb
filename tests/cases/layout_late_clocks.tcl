# A heavy load on u_head0's clock net makes its registers late, and one on
# the clock net of a spare flop makes that flop late among the top's own.
set_load 5.0 [get_nets -of_objects [get_pins u_head0/clk]]
set_load 1.0 [get_nets -of_objects [get_pins spare_0_flop/CLK]]

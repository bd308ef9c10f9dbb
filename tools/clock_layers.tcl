set_net_routing -layers $::clock_tree_upper_layers $::clock_tree_upper_nets

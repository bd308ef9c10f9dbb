/^ *sg13g2_dfrbpq_[0-9] \\u_ahb_port\.u_core_ready_sync\.stage2\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(rst_n)/

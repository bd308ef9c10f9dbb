/^ *sg13g2_dfrbpq_[0-9] \\u_deficit_integrator\.valid4\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(\\u_reset_sync.stage2 )/

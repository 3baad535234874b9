# The selection's later stages get a clock in every cycle, and their function does not change.
139s/select_busy <= group_close || cost_valid || quad_valid;/select_busy <= 1'b1 || quad_valid;/

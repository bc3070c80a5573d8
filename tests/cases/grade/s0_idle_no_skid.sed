s/assign s0_next_idle   = (s0_free \&\& skid_valid) || (s0_valid \&\& !s0_leave);/assign s0_next_idle   = s0_free || (s0_valid \&\& !s0_leave);/

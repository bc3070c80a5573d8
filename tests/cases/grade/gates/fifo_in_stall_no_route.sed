s/assign fifo_in_if_stall      = (prefetch_nonempty || (s0_valid \&\& !store_route))/assign fifo_in_if_stall      = (prefetch_nonempty || s0_valid)/

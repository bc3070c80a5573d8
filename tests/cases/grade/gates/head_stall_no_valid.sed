s/assign head_enable_if_stall  = (!out_valid \&\& ((buffer_count != 2'd0) || fifo_in_if_stall)) || !rst_n;/assign head_enable_if_stall  = ((buffer_count != 2'd0) || fifo_in_if_stall) || !rst_n;/

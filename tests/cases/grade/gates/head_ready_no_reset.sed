s/assign head_enable_if_ready  = (buffer_count != 2'd0) || fifo_in_if_ready || !rst_n;/assign head_enable_if_ready  = (buffer_count != 2'd0) || fifo_in_if_ready;/

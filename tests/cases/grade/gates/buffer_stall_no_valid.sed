s/assign buffer_write_if_stall = fifo_in_if_stall \&\& (out_valid || (buffer_count != 2'd0));/assign buffer_write_if_stall = fifo_in_if_stall \&\& (buffer_count != 2'd0);/

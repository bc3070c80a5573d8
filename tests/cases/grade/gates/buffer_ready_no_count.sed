s/assign buffer_write_if_ready = fifo_in_if_ready \&\& (buffer_count != 2'd0);/assign buffer_write_if_ready = fifo_in_if_ready;/

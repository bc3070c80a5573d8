s/assign fifo_room_if_ready    = (fifo_level != 3'd4) || out_valid;/assign fifo_room_if_ready    = (fifo_level != 3'd4);/

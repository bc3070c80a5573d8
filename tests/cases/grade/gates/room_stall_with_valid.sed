s/assign fifo_room_if_stall    = (fifo_level != 3'd4);/assign fifo_room_if_stall    = (fifo_level != 3'd4) || out_valid;/

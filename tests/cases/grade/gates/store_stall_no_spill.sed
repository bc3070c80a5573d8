s/assign sram_beat_if_stall    = s0_valid \&\& (store_route || (RECEIVE \&\& !fifo_room_if_stall));/assign sram_beat_if_stall    = s0_valid \&\& store_route;/

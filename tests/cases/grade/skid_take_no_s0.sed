s/assign skid_next_take = skid_valid || !s0_free;/assign skid_next_take = skid_valid;/

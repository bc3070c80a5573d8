s/((level_next + 3'(s0_next_take) + 3'(skid_next_take)) <= 3'd3)/((level_next + 3'(s0_next_idle) + 3'(skid_next_idle)) <= 3'd3)/

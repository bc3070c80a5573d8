s/assign ready_next     = in_take ? ready_take : ready_idle;/assign ready_next     = in_take ? ready_idle : ready_take;/

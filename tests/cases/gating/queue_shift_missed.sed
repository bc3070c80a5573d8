s/\.en      (~rst_n | queue_push | port_from_queue)/.en      (~rst_n | queue_push)/

s/queue_load\[entry\] = queue_fill\[entry\] | (port_from_queue/queue_load[entry] = (port_from_queue/

s/port_from_queue \& (entry < QUEUE_DEPTH - 1)/port_from_queue \& (entry < QUEUE_DEPTH - 2)/

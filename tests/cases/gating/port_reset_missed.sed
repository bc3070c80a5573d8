s/\.en      (~rst_n | port_load)/.en      (port_load)/

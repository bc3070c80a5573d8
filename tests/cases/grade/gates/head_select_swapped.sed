s/\.en      (out_ready ? head_enable_if_ready : head_enable_if_stall),/.en      (out_ready ? head_enable_if_stall : head_enable_if_ready),/

s/\.en      ((out_ready ? buffer_write_if_ready : buffer_write_if_stall) \&\&/.en      ((out_ready ? buffer_write_if_stall : buffer_write_if_ready) \&\&/

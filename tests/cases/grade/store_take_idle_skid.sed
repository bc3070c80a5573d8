s/assign ready_take     = store_next ? !skid_next_take/assign ready_take     = store_next ? !skid_next_idle/

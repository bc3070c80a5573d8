s/\.en      (~rst_n | prim_take | prim_pop)/.en      (~rst_n | prim_take)/

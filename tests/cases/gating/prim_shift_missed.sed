s/prim_fill\[entry\] | (prim_pop \& (entry < PRIM_DEPTH - 1))/prim_fill[entry] | (prim_pop \& (entry < PRIM_DEPTH - 2))/

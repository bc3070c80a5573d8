source flow/common.tcl
open_stage 04_scan

# LAYERS
set_routing_layers -signal M2-$::flow(MAX_LAYER) -clock M4-$::flow(MAX_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::flow(DENSITY)

# CHECKPOINT
write_db $::build/05_gplace.odb

source flow/common.tcl
source flow/corners.tcl

open_corners 10_groute
set reports $::build/reports
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal $::flow(ROUTE_MIN_LAYER)-$::flow(MAX_LAYER) \
    -clock $::flow(CLOCK_MIN_LAYER)-$::flow(MAX_LAYER)
detailed_route \
    -bottom_routing_layer $::flow(ROUTE_MIN_LAYER) \
    -top_routing_layer $::flow(MAX_LAYER) \
    -output_drc $reports/11_droute_drc.rpt \
    -verbose 1

# FILL
# Every row is filled, which the kit's rules expect between the taps.
filler_placement $::flow(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKPOINT
write_db $::build/11_droute.odb
write_def $::build/11_droute.def

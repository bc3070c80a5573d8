source flow/common.tcl
source flow/corners.tcl

open_corners 11_droute
lock_spares
set reports $::build/reports
file mkdir $reports

# ROUTED PARASITICS
read_spef $::build/11_droute.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "ECO before: setup %.1f ps hold %.1f ps" $setup $hold]

# REPAIR ON THE ROUTED TILE
# Only a tile that misses is touched, and only for what it misses, because every changed net is
# routed again. The changed nets start from the wires that the incremental global route leaves,
# and the rows are filled again after. A level whose flat timing sees its paths later than this
# timer does gives a setup floor above 0 (ECO_SETUP_FLOOR).
set floor 0
if {[info exists ::flow(ECO_SETUP_FLOOR)] && $::flow(ECO_SETUP_FLOOR) ne ""} {
    set floor $::flow(ECO_SETUP_FLOOR)
}
if {$setup < $floor || $hold < $::flow(ECO_HOLD_MARGIN)} {
    remove_fillers
    global_route -start_incremental
    repair_design
    run_hook repair
    if {$setup < $floor} {
        set loop [info exists ::flow(CREDIT_LOOP_CELLS)]
        if {$loop} loop_margin_on
        repair_timing -setup -setup_margin $::flow(ECO_SETUP_MARGIN)
        if {$loop} loop_margin_off

        # A loop margin on the endpoints' clock pins also falls on the other paths into them,
        # which repair then takes for out of reach. Those are repaired once more without it.
        if {[worst_slack -max] < 0} {
            repair_timing -setup -setup_margin 0
        }
    }
    if {[worst_slack -min] < $::flow(ECO_HOLD_MARGIN)} {
        set ::hold_options {}
        run_hook hold
        repair_timing -hold -hold_margin $::flow(ECO_HOLD_MARGIN) {*}$::hold_options
    }
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::flow(ROUTE_MIN_LAYER) \
        -top_routing_layer $::flow(MAX_LAYER) \
        -output_drc $reports/11_eco_drc.rpt \
        -verbose 1
    filler_placement $::flow(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# CHECKPOINT
unlock_spares
write_db $::build/11_eco.odb

source flow/common.tcl
source flow/corners.tcl

open_corners 09_cts
lock_spares
set reports $::build/reports
file mkdir $reports

# LAYERS
set_routing_layers -signal $::flow(ROUTE_MIN_LAYER)-$::flow(MAX_LAYER) \
    -clock $::flow(CLOCK_MIN_LAYER)-$::flow(MAX_LAYER)
foreach {layer adjustment} $::flow(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $reports/10_groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
run_hook repair
loop_margin_on
repair_timing -setup -setup_margin $::flow(SETUP_MARGIN)
set ::hold_options {}
run_hook hold
repair_timing -hold -hold_margin $::flow(HOLD_MARGIN) {*}$::hold_options
loop_margin_off
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_groute_congestion_repaired.rpt
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so this only confirms that nothing is found.
check_antennas -report_file $reports/10_groute_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/10_groute_hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/10_groute_setup.rpt
set cells [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $reports/10_groute_credit_loop.rpt
report_tns > $reports/10_groute_summary.rpt
report_wns >> $reports/10_groute_summary.rpt
report_worst_slack -max >> $reports/10_groute_summary.rpt
report_worst_slack -min >> $reports/10_groute_summary.rpt
report_design_area >> $reports/10_groute_summary.rpt

# CHECKPOINT
# Detailed routing is only worth its time on a route that nearly meets timing. A route that
# doesn't is kept under another name for inspection.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "GROUTE setup %.1f ps hold %.1f ps" $setup $hold]
if {$setup < $::flow(ROUTE_SETUP_FLOOR) || $hold < 0} {
    unlock_spares
    write_db $::build/10_groute_rejected.odb
    error [format "global route misses timing: setup %.1f ps (floor %s), hold %.1f ps" \
        $setup $::flow(ROUTE_SETUP_FLOOR) $hold]
}
unlock_spares
write_db $::build/10_groute.odb

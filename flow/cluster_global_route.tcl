source flow/common.tcl
source flow/corners.tcl

open_corners 09_cts
set reports $::build/reports
file mkdir $reports

# LAYERS
set_routing_layers -signal $::flow(ROUTE_MIN_LAYER)-$::flow(MAX_LAYER) \
    -clock $::flow(CLOCK_MIN_LAYER)-$::flow(MAX_LAYER)
foreach {layer adjustment} $::flow(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/10_groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
run_hook repair
repair_timing -setup -setup_margin $::flow(SETUP_MARGIN)
set ::hold_options {}
run_hook hold
repair_timing -hold -hold_margin $::flow(HOLD_MARGIN) {*}$::hold_options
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
report_tns > $reports/10_groute_summary.rpt
report_wns >> $reports/10_groute_summary.rpt
report_worst_slack -max >> $reports/10_groute_summary.rpt
report_worst_slack -min >> $reports/10_groute_summary.rpt
report_design_area >> $reports/10_groute_summary.rpt
puts [format "GROUTE setup %.1f ps hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# CHECKPOINT
write_db $::build/10_groute.odb

source flow/common.tcl
source flow/corners.tcl

read_db $::build/08_place.odb
read_corners
read_sdc $::flow(SDC)
unset_case_analysis [get_ports scan_en]
set_estimates
set block [ord::get_db_block]

# TREES
clock_tree_synthesis \
    -root_buf $::flow(CLOCK_ROOT) \
    -buf_list $::flow(CLOCK_BUFFERS) \
    -max_skew $::flow(CLOCK_MAX_SKEW) \
    -sink_clustering_size $::flow(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::flow(CLOCK_CLUSTER_DIAMETER)

# The tree builder may leave a clock of ten flops, as the timer's is, on the port's net, and
# sign-off wants a built tree on every clock.
set clock $::flow(TIMER_CLOCK)
set net [[$block findBTerm $clock] getNet]
set buffered 0
foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
}
if {!$buffered} {
    puts "CLOCK $clock: one buffer for [llength [$net getITerms]] sinks"
    insert_buffer -net [$net getName] -buffer_cell $::flow(CLOCK_SMALL_TREE) \
        -buffer_name ${clock}_root -net_name ${clock}_tree
}

# REPAIR
# The SDC is read again, so that the port delays count from the mean arrival of the built tree.
read_constraints
estimate_parasitics -placement
repair_design
run_hook repair
repair_timing -setup -setup_margin $::flow(SETUP_MARGIN)
set ::hold_options {}
run_hook hold
repair_timing -hold -hold_margin $::flow(HOLD_MARGIN) {*}$::hold_options

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set reports $::build/reports
file mkdir $reports
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner > $reports/09_cts_skew_$corner.rpt
    report_clock_skew -hold -corner $corner >> $reports/09_cts_skew_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/09_cts_hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/09_cts_setup.rpt
report_tns > $reports/09_cts_summary.rpt
report_wns >> $reports/09_cts_summary.rpt
report_worst_slack -max >> $reports/09_cts_summary.rpt
report_worst_slack -min >> $reports/09_cts_summary.rpt
report_design_area >> $reports/09_cts_summary.rpt

# Tile clock pins against the column's registers, at the slow corner. The tile adds its own
# insertion delay behind the pin.
set mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::flow(TILE_MASTER)} continue
    set pin [get_pins [$inst getName]/clk]
    puts [format "TILE CLOCK %s %.1f ps against a register mean of %.1f ps" \
        [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
}

# CHECKPOINT
write_db $::build/09_cts.odb

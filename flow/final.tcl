source flow/common.tcl
source flow/corners.tcl

read_db $::build/11_eco.odb
read_corners
read_constraints
set top $::flow(TOP)
set final $::build/final
set reports $::build/reports
file mkdir $final $reports

# HAND-OFF LAYOUT AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_def $final/$top.def
write_verilog $final/$top.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $final/$top.spef
read_spef $final/$top.spef

# REPORTS
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $reports/12_final_hold_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $reports/12_final_setup_$corner.rpt
    report_clock_skew -setup -corner $corner > $reports/12_final_skew_$corner.rpt
    report_clock_skew -hold -corner $corner >> $reports/12_final_skew_$corner.rpt
}
set cells [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $reports/12_final_credit_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_final_electrical.rpt

set summary [open $reports/12_final_summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
set loop [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins -of_objects $cells]] 0]
puts $summary [format "credit loop setup slack %.1f ps (at least 100)" [get_property $loop slack]]
puts $summary [format "mean clock arrival %.1f ps (slow)" [mean_clock_arrival clk slow]]

# SCAN ENABLE TREE
proc buffer_tree {net} {
    set loads 0
    set nets 1
    set widest [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lassign [buffer_tree [[$inst findITerm Y] getNet]] below more wider
            incr loads $below
            incr nets $more
            set widest [expr {max($widest, $wider)}]
        } else {
            incr loads
        }
    }
    list $loads $nets $widest
}
set block [ord::get_db_block]
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] loads nets widest
puts $summary "scan_en tree: $loads loads over $nets nets, largest fanout [expr {$widest - 1}]"
close $summary
report_design_area

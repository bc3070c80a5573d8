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
# The tiles are read by their timing views, so only the cluster's own wires are extracted.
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_final_electrical.rpt

set summary [open $reports/12_final_summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
set mean [mean_clock_arrival clk slow]
puts $summary [format "mean clock arrival %.1f ps (slow)" $mean]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::flow(TILE_MASTER)} continue
    set pin [get_pins [$inst getName]/clk]
    puts $summary [format "%s clock pin %.1f ps (slow)" [$inst getName] [get_property $pin arrival_max_rise]]
}
close $summary
report_design_area

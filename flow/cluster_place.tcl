source flow/common.tcl
open_stage 07_stitch
set_routing_layers -signal M2-$::flow(MAX_LAYER) -clock M4-$::flow(MAX_LAYER)
set reports $::build/reports
file mkdir $reports

# REPAIR
estimate_parasitics -placement
repair_design
report_checks -path_delay max -group_path_count 100 -format end > $reports/08_place_before_repair.rpt
report_wns >> $reports/08_place_before_repair.rpt
report_tns >> $reports/08_place_before_repair.rpt
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Slow corner, 5% OCV and 30 ps of setup uncertainty, with ideal clocks before the tree. The
# tiles are timed by their slow view.
estimate_parasitics -placement
report_tns > $reports/08_place_tns.rpt
report_wns > $reports/08_place_wns.rpt
report_worst_slack -max >> $reports/08_place_wns.rpt
report_worst_slack -min >> $reports/08_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/08_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/08_place_ends.rpt
report_design_area > $reports/08_place_area.rpt

# Port paths through the tiles' pins
foreach {name pattern} {phy phy_* crossbar xb_*} {
    report_checks -path_delay max -through [get_ports $pattern] -group_path_count 5 \
        -fields {fanout cap slew} -digits 1 > $reports/08_place_$name.rpt
}

# CENTER COLUMN CELLS
set block [ord::get_db_block]
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match SDFH* [$master getName]]} { incr flops }
}
puts "CELLS $cells standard cells outside the tiles, $flops of them flops (taps and end caps left out)"

# CHECKPOINT
write_db $::build/08_place.odb
write_def $::build/08_place.def
write_verilog $::build/08_place.v

source flow/common.tcl
source flow/corners.tcl
open_stage 07_stitch
set_routing_layers -signal M2-$::flow(MAX_LAYER) -clock M4-$::flow(MAX_LAYER)

# REPAIR
estimate_parasitics -placement
buffer_ports

# Setup repair takes out a buffer where that gains, even the one next to a port, and a port
# must meet a buffer before any logic. The buffer at each port keeps dont_touch from here on.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getName] eq "clk" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
repair_design
set reports $::build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 100 -format end > $reports/08_place_before_repair.rpt
report_wns >> $reports/08_place_before_repair.rpt
report_tns >> $reports/08_place_before_repair.rpt

# Setup is repaired once here, against ideal clocks, so that the slack read at placement is the
# layout's. The report above keeps what the netlist alone leaves, for the RTL. The credit loop is
# repaired with its 100 ps for revision B on top.
loop_margin_on
repair_timing -setup
loop_margin_off

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Slow corner, 5% OCV and 30 ps of setup uncertainty, with ideal clocks before the tree.
estimate_parasitics -placement
report_tns > $reports/08_place_tns.rpt
report_wns > $reports/08_place_wns.rpt
report_worst_slack -max >> $reports/08_place_wns.rpt
report_worst_slack -min >> $reports/08_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/08_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/08_place_ends.rpt
report_design_area > $reports/08_place_area.rpt

# Credit loop and CRC paths
foreach {name pattern} [list credit_loop $::flow(CREDIT_LOOP_CELLS) crc *crc*] {
    set cells [get_cells -hierarchical $pattern]
    report_checks -path_delay max -through [get_pins -of_objects $cells] -group_path_count 5 \
        -fields {fanout cap slew} -digits 1 > $reports/08_place_$name.rpt
}

# CHECKPOINT
write_db $::build/08_place.odb
write_def $::build/08_place.def
write_verilog $::build/08_place.v

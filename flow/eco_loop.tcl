source flow/common.tcl
source flow/corners.tcl

read_db $::build/11_eco.odb
read_corners
read_constraints
set reports $::build/reports
file mkdir $reports

# PARASITICS
# The ECO extracts the database it writes, so its own SPEF is read back.
read_spef $::build/11_eco.spef

# CREDIT LOOP
set cells [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $reports/11_eco_credit_loop.rpt
set loop [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins -of_objects $cells]] 0]
if {$loop eq ""} {
    error "no path through $::flow(CREDIT_LOOP_CELLS)"
}
set summary [open $reports/11_eco_loop.txt w]
puts $summary [format "credit loop setup slack %.1f ps (slow)" [get_property $loop slack]]
close $summary

source flow/common.tcl
source flow/corners.tcl

# The placed tile is timed as its stage timed it, on ideal clocks at the slow corner alone.
set stage $::env(FLOW_STAGE)
if {$stage eq "08_place"} {
    open_stage $stage
    estimate_parasitics -placement
    set corner {}
} else {
    open_corners $stage
    set_propagated_clock [all_clocks]
    estimate_parasitics [expr {$stage eq "09_cts" ? "-placement" : "-global_routing"}]
    set corner {-corner slow}
}

# ENDS OF THE CROSSBAR HANDSHAKE INPUTS
# Clock-gate enables are listed with their gate cell, since the gate's early clock is what those
# paths lose.
set out $::build/reports/${stage}_port_ends.txt
file mkdir [file dirname $out]
set file [open $out w]
puts $file "# Ends of xb_rx_ready and xb_tx_valid at $stage, slow corner, within 150 ps of failing"
puts $file [format "%-8s %-12s %-58s %-24s %9s %9s" slack start end cell clock_ps arrival_ps]
set count 0
foreach port {xb_rx_ready xb_tx_valid} {
    foreach path_end [find_timing_paths -path_delay max {*}$corner -from [get_ports $port] \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 150] {
        set end [get_property $path_end endpoint]
        set cell [get_cells -of_objects $end]
        set master [get_property $cell ref_name]
        set latency ideal
        set pin [get_property $path_end endpoint_clock_pin]
        if {$pin ne "" && $stage ne "08_place"} {
            set latency [format %.1f [get_property $pin arrival_max_rise]]
        }
        puts $file [format "%-8.1f %-12s %-58s %-24s %9s %9.1f" [get_property $path_end slack] $port \
                        [get_full_name $end] $master $latency [get_property $path_end arrival]]
        incr count
    }
}
close $file
if {$count == 0} {
    error "port_ends: no end of xb_rx_ready or xb_tx_valid within 150 ps of failing"
}
puts "PORT_ENDS $count ends written to $out"

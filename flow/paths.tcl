source flow/common.tcl
open_stage 08_place
estimate_parasitics -placement

# WORST PATH OF EACH UNIT
# Endpoints within 100 ps of failing are grouped by the unit that holds them, and the worst path
# of each unit is listed with its logic levels, for the RTL owners.
set worst {}
set near {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set end [get_full_name [get_property $path_end endpoint]]
    set unit [lindex [split $end "./"] 0]
    if {[string match {*\[*} $unit] || [string match {*$*} $unit]} { set unit top }
    dict incr near $unit
    if {![dict exists $worst $unit]} { dict set worst $unit $path_end }
}

set file [open $::build/reports/08_place_paths.txt w]
puts $file [format "%-16s %8s %7s %6s  %s -> %s" unit endpoints slack levels start end]
dict for {unit path_end} $worst {
    set levels -1
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { incr levels }
    }
    puts $file [format "%-16s %8d %7.1f %6d  %s -> %s" $unit [dict get $near $unit] \
        [get_property $path_end slack] $levels \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file

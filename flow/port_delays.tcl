source flow/common.tcl

set part $::env(FLOW_PART)
set tile_build $::env(FLOW_TILE_BUILD)
set reference_file $tile_build/reports/port_reference.txt

proc require {args} {
    foreach path $args {
        if {![file exists $path]} {
            error "port_delays: $path is missing"
        }
    }
}

# TILE REFERENCE
# The tile's port delays are set against its at_mean_arrival register. Its latency is taken from the
# tile alone, less the arrival at the root buffer of the tile's tree, since the cluster's tree
# replaces the SDC's driving cell at the clk port.
if {$part eq "tile"} {
    set tile_final $tile_build/final/$::flow(TOP)
    require $tile_final.def $tile_final.spef
    read_views
    read_timing
    read_def $tile_final.def
    set ::clock_tree_built 1
    load_constraints
    read_spef $tile_final.spef

    set root [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports clk]]]
    if {[llength $root] != 1} {
        error "port_delays: the clk port of the tile drives [llength $root] pins, not the root buffer alone"
    }
    set reference [lindex $outside 3]
    set early [expr {[get_property $reference arrival_min_rise] - [get_property $root arrival_min_rise]}]
    set late [expr {[get_property $reference arrival_max_rise] - [get_property $root arrival_max_rise]}]

    # Setup uncertainty of the tile's own constraints
    file mkdir $tile_build/reports
    write_sdc $tile_build/reports/port_reference.sdc
    set file [open $tile_build/reports/port_reference.sdc]
    set found [regexp -line {^set_clock_uncertainty -setup (\S+) clk$} [read $file] -> uncertainty]
    close $file
    if {!$found} {
        error "port_delays: no setup uncertainty on clk in the tile's constraints"
    }

    set file [open $reference_file w]
    puts $file [list [get_full_name $reference] $early $late [mean_clock_arrival clk] $uncertainty]
    close $file
    puts [format "PORT_DELAYS tile reference %s, early %.2f, late %.2f from the root buffer" \
              [get_full_name $reference] $early $late]
    exit
}

# CLUSTER
set final $::build/final/$::flow(TOP)
require $final.def $final.spef $::env(FLOW_TILE_LEF) $reference_file {*}$::env(FLOW_LIBS)
set file [open $reference_file]
lassign [read $file] tile_reference tile_early tile_late tile_mean uncertainty
close $file

read_views
read_lef $::env(FLOW_TILE_LEF)
read_timing
read_def $final.def
set ::clock_tree_built 1
load_constraints
read_spef $final.spef

set period [get_property [get_clocks clk] period]
set reference [lindex $outside 3]
set ref_early [get_property $reference arrival_min_rise]
set ref_late [get_property $reference arrival_max_rise]
set cluster_mean [mean_clock_arrival clk]

# Input delays of the cluster's ports, as the timer holds them
file mkdir $::build/reports
write_sdc $::build/reports/port_delays.sdc
set file [open $::build/reports/port_delays.sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_input_delay (\S+) .* -max .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
             $line -> delay pin port]} {
        set input_delay($port) [list $delay $pin]
    }
}
close $file

proc port_class {name} {
    switch -glob -- $name {
        phy_* { return phy }
        xb_con_* { return xb_con }
        xb_rx_* - xb_tx_* { return data }
        cfg_req_* { return cfg_req }
        cfg_rsp_* { return cfg_rsp }
        rst_n { return rst_n }
        tmr_tick { return tmr_tick }
        scan_in* - scan_out* { return scan }
    }
    return ""
}

proc point_arrival {path index} {
    get_property [lindex [get_property $path points] $index] arrival
}

proc keep {direction class pin need cluster line} {
    puts $::pins $line
    foreach {kind value} [list need $need cluster $cluster] {
        set key $direction,$class,$kind
        if {![info exists ::worst($key)] || $value > [lindex $::worst($key) 0]} {
            set ::worst($key) [list $value $pin]
        }
    }
}

set pins [open $::build/reports/port_delays_pins.txt w]

# CLOCK AT THE TILES
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::flow(TILE_MASTER)" *] { get_full_name $cell }]]
if {![llength $tiles]} {
    error "port_delays: no instance of $::flow(TILE_MASTER)"
}
foreach tile $tiles {
    set clk [get_pins $tile/clk]
    set pin_early($tile) [get_property $clk arrival_min_rise]
    set pin_late($tile) [get_property $clk arrival_max_rise]
    set launch($tile) [expr {$pin_late($tile) + $tile_late}]
    set capture($tile) [expr {$pin_early($tile) + $tile_early}]
}

# TILE INPUTS
# need is the input delay that the tile's constraints must give the pin, its latest arrival after the
# launch edge of the tile's reference register. cluster is the delay from the cluster port's input
# delay (with the SDC's driving cell), from the launching register's clock pin, or from the other
# tile's output pin.
puts $pins "direction class tile pin need cluster from source_clock clk_to_q arrival"
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin lib_pin_name]
        set class [port_class $name]
        if {$class eq "" || [get_property $pin direction] ne "input"} continue
        set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set path ""
        set latest ""
        foreach candidate [find_timing_paths -to $pin -path_delay max -group_path_count 20 -endpoint_path_count 20] {
            if {$latest eq "" || [get_property $candidate arrival] > $latest} {
                set path $candidate
                set latest [get_property $candidate arrival]
            }
        }
        if {$path eq ""} {
            puts $pins "in $class $tile $name untimed"
            continue
        }

        set start [get_property $path startpoint]
        set from [get_full_name $start]
        set source_clock 0.0
        set clk_to_q 0.0
        if {[get_ports -quiet $from] ne ""} {
            if {![info exists input_delay($from)]} {
                error "port_delays: no input delay found on port $from"
            }
            lassign $input_delay($from) delay port_reference
            set cluster [expr {$arrival - [get_property [get_pins $port_reference] arrival_max_rise] - $delay}]
        } elseif {[get_property [get_cells -of_objects $start] ref_name] eq $::flow(TILE_MASTER)} {
            set cluster [expr {$arrival - [point_arrival $path 0]}]
        } else {
            set source_clock [get_property [get_pins [file dirname $from]/CLK] arrival_max_rise]
            set clk_to_q [expr {[point_arrival $path 0] - $source_clock}]
            set cluster [expr {$arrival - $source_clock}]
        }
        set need [expr {$arrival - $launch($tile)}]
        keep in $class $tile/$name $need $cluster [format "in %s %s %s %.2f %.2f %s %.2f %.2f %.2f" \
            $class $tile $name $need $cluster $from $source_clock $clk_to_q $arrival]
    }
}

# TILE OUTPUTS
# need is the output delay that the tile's constraints must give the pin, the time from the latest
# departure that the cluster allows to the capture edge of the tile's reference register.
puts $pins "\ndirection class tile pin need cluster to capture_clock setup required"
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin lib_pin_name]
        set class [port_class $name]
        if {$class eq "" || [get_property $pin direction] ne "output"} continue
        set path [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            puts $pins "out $class $tile $name untimed"
            continue
        }

        set points [get_property $path points]
        set index [lsearch -exact [lmap point $points { get_full_name [get_property $point pin] }] [get_full_name $pin]]
        set cluster [expr {[get_property $path arrival] - [point_arrival $path $index]}]
        set required [get_property $path required]
        set need [expr {$period + $capture($tile) - $uncertainty - ($required - $cluster)}]
        set to [get_full_name [get_property $path endpoint]]
        set capture_clock 0.0
        set setup 0.0
        if {[get_ports -quiet $to] eq ""} {
            set capture_clock [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
            set setup [expr {$period + $capture_clock - $uncertainty - $required}]
        }
        keep out $class $tile/$name $need $cluster [format "out %s %s %s %.2f %.2f %s %.2f %.2f %.2f" \
            $class $tile $name $need $cluster $to $capture_clock $setup $required]
    }
}
close $pins

# REPORT
set report [open $::build/reports/port_delays.txt w]
puts $report [format "period %.1f ps, cluster reference %s at %.2f:%.2f, cluster mean %.2f" \
                  $period [get_full_name $reference] $ref_early $ref_late $cluster_mean]
puts $report [format "tile reference %s at %.2f:%.2f from the root buffer, tile mean %.2f, setup uncertainty %.1f" \
                  $tile_reference $tile_early $tile_late $tile_mean $uncertainty]
puts $report ""
puts $report [format "%-9s %-9s %8s  %-28s %8s  %s" direction class cluster "worst cluster pin" need "worst need pin"]
set missing {}
foreach {direction classes} {in {phy data xb_con cfg_req cfg_rsp rst_n tmr_tick scan} out {phy data xb_con cfg_req cfg_rsp scan}} {
    foreach class $classes {
        if {![info exists worst($direction,$class,cluster)]} {
            lappend missing "$class [expr {$direction eq "in" ? "inputs" : "outputs"}]"
            continue
        }
        lassign $worst($direction,$class,cluster) cluster cluster_pin
        lassign $worst($direction,$class,need) need need_pin
        puts $report [format "%-9s %-9s %8.2f  %-28s %8.2f  %s" $direction $class $cluster $cluster_pin $need $need_pin]
    }
}

puts $report ""
puts $report [format "%-9s %-19s %-19s %s" "" "clk pin" "tile reference" "tile less cluster reference"]
puts $report [format "%-9s %8s %8s   %8s %8s   %8s %8s" tile early late early late early late]
foreach tile $tiles {
    puts $report [format "%-9s %8.2f %8.2f   %8.2f %8.2f   %+8.2f %+8.2f" $tile $pin_early($tile) $pin_late($tile) \
                      $capture($tile) $launch($tile) [expr {$capture($tile) - $ref_early}] [expr {$launch($tile) - $ref_late}]]
}
close $report

if {[llength $missing]} {
    error "port_delays: no timed tile pin among [join $missing {, }]"
}
puts "PORT_DELAYS [llength $tiles] tiles written to $::build/reports/port_delays.txt"

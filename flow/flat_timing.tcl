set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set block $::env(FLAT_BLOCK)
set instances $::env(FLAT_INSTANCES)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc in_block {object} {
    expr {[lsearch -exact $::instances [lindex [split [get_full_name $object] /] 0]] >= 0}
}

# LIBRARIES
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# DESIGN
# The block's own netlist is linked under every instance, in place of its timing view, and the
# hierarchy is kept because read_spef -path needs it.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Linking names every instance after the first by a module of its own (link_tile_u_tile_1).
set linked {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match ${block}* [get_property $cell ref_name]]} {
        lappend linked [get_full_name $cell]
    }
}
foreach instance $instances {
    if {[lsearch -exact $linked $instance] < 0} {
        error "$::env(FLAT_TOP) has no instance $instance of $block linked from its netlist"
    }
}
if {[llength $linked] != [llength $instances]} {
    error "$::env(FLAT_TOP) has [llength $linked] instances of $block, and [llength $instances] are named"
}

# PARASITICS
# The kit has one set of extraction rules, so each level's SPEF serves the slow and the fast corner.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::instances {
        read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# Port delays count from the mean clock arrival of the built tree. A load that the SDC sets after
# the parasitics is not timed until they are read again, so they are.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver without parasitics counts only where its net has a load. Spare gates and unused carry
# outputs drive nothing.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $listing "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
    set driver [get_pins -quiet $pin_name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
set nets [llength [get_nets -hierarchical *]]

# SLACK
set name ${mode}_$corner
set figures [open $reports/$name.figures w]
puts $figures "nets $nets"
puts $figures "unannotated $unannotated"
puts $figures [format "flat_setup_%s_ps %.1f" $name [worst_slack -max]]
puts $figures [format "flat_setup_tns_%s_ps %.1f" $name [total_negative_slack -max]]
puts $figures [format "flat_hold_%s_ps %.1f" $name [worst_slack -min]]
puts $figures [format "flat_hold_tns_%s_ps %.1f" $name [total_negative_slack -min]]

# CLOCK ARRIVAL
# The SDC takes its port reference from the mean over every register of the flat design, whereas
# the top timed alone counts only its own registers, so both means are written, midway between
# early and late as the SDC counts them. Clock gates and SRAMs are not sinks of the tree, and
# the timer lists SRAMs among the registers, so they are skipped here.
set sinks [dict create]
foreach clock [all_clocks] {
    set top {}
    set blocks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {[in_block $pin]} {
            lappend blocks $arrival
            set level block
        } else {
            lappend top $arrival
            set level top
        }
        dict set sinks [get_full_name $cell] [list [get_name $clock] $arrival $level]
    }
    set every [concat $top $blocks]
    if {[llength $every]} {
        puts $figures [format "sinks %s %d %.3f %.1f" [get_name $clock] [llength $every] \
                           [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [get_property $clock period]]
    }
    if {[llength $top] && [llength $blocks]} {
        puts $figures [format "arrival %s %.1f %.1f" [get_name $clock] \
                           [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
                           [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]]
    }
}

# PORT REGISTERS
# The first register after every input and the last before every output, traced through the
# blocks' own netlists. A trace that ends on a clock gate's enable, an SRAM or a tied output
# finds no register, so it is only counted.
if {[lsearch -exact $::env(FLAT_PORT_MODES) $mode] >= 0} {
    set sides [dict create]
    foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat -trace_arcs enabled] {
        dict lappend sides [get_full_name $cell] in
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled] {
        dict lappend sides [get_full_name $cell] out
    }

    set others 0
    dict for {cell side} $sides {
        if {![dict exists $sinks $cell]} {
            incr others
            continue
        }
        lassign [dict get $sinks $cell] clock arrival level
        puts $figures [format "register %s %.3f %s %s %s" $clock $arrival $level [join $side +] $cell]
    }
    puts $figures "other_port_ends $others"
}

# PATHS ACROSS A BLOCK BOUNDARY
# Each kind of crossing is searched on its own, because the reset from the top reaches every
# register of a block and would otherwise be the worst crossing path at most endpoints.
set boundary {}
foreach instance $instances {
    lappend boundary {*}[get_pins $instance/*]
}
set top_registers {}
set block_registers {}
foreach cell [all_registers] {
    if {[in_block $cell]} {
        lappend block_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set kinds [list \
    input>block [list -from [all_inputs]] \
    block>output [list -to [all_outputs]] \
    top>block [list -from $top_registers] \
    block>top [list -from $block_registers -to $top_registers] \
    block>block [list -from $block_registers -to $block_registers]]
set count $::env(FLAT_PATHS)

foreach {check delay} {setup max hold min} {
    set report $reports/${name}_boundary_$check.rpt
    close [open $report w]
    set worst {}
    foreach {kind ends} $kinds {
        set paths [find_timing_paths -path_delay $delay -through $boundary {*}$ends -group_path_count $count \
                       -endpoint_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 [expr {$count - 1}]] {
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $figures [format "path %s %s %.1f %s %s" $check $kind $slack $start $end]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set from [get_property $path startpoint]
            if {[get_ports -quiet [get_full_name $from]] eq ""} {
                set from [get_cells -of_objects $from]
            }
            set file [open $report a]
            puts $file $kind
            close $file
            report_checks -path_delay $delay -from $from -through $boundary -to [get_property $path endpoint] \
                -fields {fanout cap slew} -digits 1 >> $report
        }
    }
    if {$worst ne ""} {
        puts $figures [format "flat_boundary_%s_%s_ps %.1f" $check $name $worst]
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
        -digits 1 > $reports/${name}_$check.rpt
}
close $figures

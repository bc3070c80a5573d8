# CELLS
# Every cell with its master, place, orientation and status, to hold the ECO to metal only
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc check_cells {before} {
    set after [cell_snapshot]
    set faults {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend faults "$name from {$place} to {[dict get $after $name]}"
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults]} {
        error "ECO changed [llength $faults] cells: [join [lrange $faults 0 9] {; }]"
    }
    puts "ECO cells: [dict size $after], none added, removed, resized or moved"
}

# NETS OF REVISION A
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The registers in a net's fan-in, without the suffix that synthesis gives their cells. A net
# that is taken by its synthesized name must have the fan-in that the change was written for.
proc cone_registers {net} {
    set registers {}
    set seen [dict create [$net getName] 1]
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            set source [driver $item]
            if {$source eq "NULL"} continue
            set inst [$source getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers [regsub {\$_.*$} [$inst getName] ""]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
                set input [$iterm getNet]
                if {$input eq "NULL" || [dict exists $seen [$input getName]]} continue
                dict set seen [$input getName] 1
                lappend next $input
            }
        }
        set front $next
    }
    lsort -unique $registers
}

proc expect_cone {net patterns} {
    set registers [cone_registers $net]
    foreach register $registers {
        set known 0
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                set known 1
            }
        }
        if {!$known} {
            error "[$net getName] has $register in its fan-in, outside {$patterns}"
        }
    }
    foreach pattern $patterns {
        if {[lsearch -glob $registers $pattern] < 0} {
            error "[$net getName] has no $pattern in its fan-in"
        }
    }
}

# Copies of a signal through the buffers and inverters that repair put in, each with its
# polarity against the first net (1 inverted)
proc signal_copies {net} {
    set copies [list [list $net 0]]
    set front $copies
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item copy inverted
            foreach iterm [$copy getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential]} continue
                set name [$master getName]
                if {[string match BUF* $name]} {
                    set flip 0
                } elseif {[string match INV* $name]} {
                    set flip 1
                } else {
                    continue
                }
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
        lappend copies {*}$next
        set front $next
    }
    return $copies
}

proc distance {iterm x y} {
    lassign [[$iterm getInst] getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# The copy of the wanted polarity that has a pin nearest to the point
proc nearest_copy {net inverted x y} {
    set best NULL
    set best_distance 1e12
    foreach item [signal_copies $net] {
        lassign $item copy polarity
        if {$polarity != $inverted} continue
        foreach iterm [$copy getITerms] {
            set length [distance $iterm $x $y]
            if {$length < $best_distance} {
                set best $copy
                set best_distance $length
            }
        }
    }
    if {$best eq "NULL"} {
        error "no copy of [$net getName] with polarity $inverted"
    }
    return $best
}

# SPARES
# A free spare has its inputs on a spare_low net, and its output goes nowhere or, for a flop,
# only on along the scan chain.
proc free_spare {prefix x y} {
    set best NULL
    set best_distance 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_${prefix}*" [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
                        set free 0
                    }
                }
            } elseif {[[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            } elseif {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] ix iy
        set length [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $prefix"
    }
    lassign [$best getLocation] ix iy
    puts [format "ECO spare %s (%s) at %.2f %.2f um, %.2f um from its nets" [$best getName] \
              [[$best getMaster] getName] [expr {$ix / 1000.0}] [expr {$iy / 1000.0}] [expr {$best_distance / 1000.0}]]
    return $best
}

# A spare flop must stay on an ungated clock leaf: its clock traces back to the clock port
# through buffers and inverters alone.
proc check_ungated {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                puts "ECO [$flop getName] is clocked by [[[$flop findITerm CLK] getNet] getName], ungated"
                return
            }
        }
        set source [driver $net]
        if {$source eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$source getInst] getMaster] getName]]} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    error "[$flop getName] is not on an ungated clock leaf"
}

# REWIRING
set ::touched {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# Spare gates keep dont_touch once rewired, as before.
proc attach {inst pin net} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend ::touched $net
    puts "ECO [$inst getName]/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# ROUTING
proc start_routing {} {
    set_routing_layers -signal $::flow(ROUTE_MIN_LAYER)-$::flow(MAX_LAYER) \
        -clock $::flow(CLOCK_MIN_LAYER)-$::flow(MAX_LAYER)
    foreach {layer adjustment} $::flow(ROUTE_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Only the touched nets lose their wires. The router keeps every other wire where it can.
proc route_touched {report} {
    set names {}
    foreach net $::touched {
        if {[$net getName] in $names} continue
        lappend names [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO nets routed again: [join [lsort $names] { }]"
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::flow(ROUTE_MIN_LAYER) \
        -top_routing_layer $::flow(MAX_LAYER) \
        -output_drc $report \
        -verbose 1
    return $names
}

# TIMING OF THE REWIRED PATHS
# Every rewired path passes a spare's output, whose plain name the timer finds.
proc report_spares {spares report} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/11_eco.spef
    read_spef $::build/11_eco.spef
    close [open $report w]
    foreach spare $spares {
        set name [$spare getName]
        set pin [expr {[$spare findITerm QN] ne "NULL" ? "$name/QN" : "$name/Y"}]
        foreach corner {slow fast} {
            set setup [lindex [find_timing_paths -path_delay max -corner $corner -through [get_pins $pin]] 0]
            set hold [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $pin]] 0]
            puts [format "ECO path through %-28s %-4s setup %7.1f ps hold %7.1f ps" $pin $corner \
                      [get_property $setup slack] [get_property $hold slack]]
            report_checks -path_delay min_max -corner $corner -through [get_pins $pin] -digits 1 \
                -fields {fanout cap slew} >> $report
        }
    }
}

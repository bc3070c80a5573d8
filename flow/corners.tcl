# CORNERS
# Setup is judged at the slow corner and hold at both. The SRAM has a typical view only, which
# stands in at both corners under the SDC's 10% derate.
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    set_dont_use $::flow(DONT_USE)
}

# The platform's clock wire estimate (51 ohm/um) is well above the M5 that the tree is routed on.
proc set_estimates {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::flow(CLOCK_LAYER)
}

# Port delays follow the built tree. The scan enable is left free in the flow, so that the
# shift paths get their hold repair too.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::flow(SDC)
    unset_case_analysis [get_ports scan_en]
}

# CREDIT LOOP
# Revision B adds gates to the credit loop and may not resize, so the loop keeps 100 ps of setup
# slack. Repair is shown that as extra uncertainty at the clock pins of the loop's endpoints.
proc loop_clock_pins {} {
    set through [get_pins -of_objects [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]]
    set pins {}
    foreach path [find_timing_paths -path_delay max -through $through -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
        set end [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $end]] ne ""} continue
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    lsort -unique $pins
}

# A margin on the loop's endpoint clock pins also falls on every other path into those registers.
# A level whose settings give CREDIT_LOOP_MARGIN puts the margin on the paths through the loop's
# cells alone, as a shorter delay limit, which keeps the clock's latency as the check does.
proc loop_margin_on {} {
    if {[info exists ::flow(CREDIT_LOOP_MARGIN)] && $::flow(CREDIT_LOOP_MARGIN) ne ""} {
        set ::loop_through [get_pins -of_objects [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]]
        set period [get_property [get_clocks clk] period]
        set_max_delay [expr {$period - $::flow(CREDIT_LOOP_MARGIN)}] -through $::loop_through
    } else {
        set ::loop [loop_clock_pins]
        set_clock_uncertainty -setup $::flow(CREDIT_LOOP_UNCERTAINTY) $::loop
    }
}

proc loop_margin_off {} {
    if {[info exists ::loop_through]} {
        unset_path_exceptions -setup -through $::loop_through
        unset ::loop_through
    } else {
        unset_clock_uncertainty -setup $::loop
    }
}

proc open_corners {name} {
    read_db $::build/$name.odb
    read_corners
    read_constraints
    set_estimates
}

# Settings that only the router's own commands express are kept apart, as hooks that a stage
# sources by name where they exist.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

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

proc open_corners {name} {
    read_db $::build/$name.odb
    read_corners
    read_constraints
    set_estimates
}

proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

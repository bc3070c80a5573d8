# SETTINGS
proc read_settings {path} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            set ::flow($name) $value
        }
    }
    close $file
}

read_settings $::env(FLOW_SETTINGS)
set ::build $::env(FLOW_BUILD)
set ::platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
proc read_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::flow(VT) {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeram_256x128.lef
}

proc read_timing {} {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::flow(DONT_USE)
}

# Timing at the slow corner with placement parasitics
proc load_constraints {} {
    read_sdc $::flow(SDC)
    source $::platform/setRC.tcl
}

proc open_stage {name} {
    read_db $::build/$name.odb
    read_timing
    load_constraints
}

# SPARE CELLS
# With SPARE_LOCK set, the stages after placement hold every spare cell where detailed placement
# put it, so that the cells that the tree and the repairs add, and the legalization that they
# bring, can't push a spare out of the region that it serves. The databases keep the spares PLACED.
set ::locked_spares {}
proc lock_spares {} {
    if {![info exists ::flow(SPARE_LOCK)] || !$::flow(SPARE_LOCK)} return
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_spares $inst
        }
    }
}
proc unlock_spares {} {
    foreach inst $::locked_spares {
        $inst setPlacementStatus PLACED
    }
    set ::locked_spares {}
}

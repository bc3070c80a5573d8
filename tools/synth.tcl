# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# The SRAM's Liberty is in ns and pF, so it is read last and the kit's ps and fF stay the units.
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# CLOCK GATES
# Register groups that share an enable get a gate of the named cell. A group behind a gate of
# the RTL is left out, since a second gate in series adds a level to the whole tree.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    unset_dont_use $::env(SYNTH_CLOCK_GATE)
    set gating [list -cells $::env(SYNTH_CLOCK_GATE) -max_bits $::env(SYNTH_CLOCK_GATE_BITS)]
    if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
        lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
    }
    set_clock_gating {*}$gating
}

# RULES
set_design_rules -same_polarity

# Registers keep their names and stay one to one with the RTL for the sign-off register check
# and the revision-B spares, at a cost of about 5% in cells.
set_register_policy keep
set_keep_registers

foreach module $::env(SYNTH_KEEP) {
    set_keep_hierarchy -ports $module
}

# SOURCES
set read_options [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Named nets of the revision-B change
foreach pattern $::env(SYNTH_KEEP_NETS) {
    set nets [get_nets -quiet -hierarchical $pattern]
    if {[llength $nets]} {
        set_dont_touch $nets
    }
}

# Instantiated clock gates stay, also one that is always open.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
set out $::env(SYNTH_OUT)
file mkdir $out
# Made-up names follow what a net computes, so that a rebuild after a small edit keeps the names
# of the nets that it does not change, which the revision-B scripts go by.
set build_options [list -effort high -content_names -stages $out/stages]

# A revised design builds its operators as the named run built them, so that those it did not
# change keep their form.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend build_options -like $::env(SYNTH_LIKE)
}
# Kept modules take the times at their ports from the named run, so that an edit elsewhere
# leaves them gate for gate as they were.
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    lappend build_options -borders $::env(SYNTH_BORDERS)
}
synthesize {*}$build_options

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_delay max -group_path_count 20 > $out/checks.rpt
report_choices > $out/choices.txt
report_borders > $out/borders.txt

# RESULTS
write_netlist $out/$::env(SYNTH_TOP).v
write_reference -findings $out/reference.findings $out/reference.v

source flow/common.tcl
source flow/corners.tcl

read_db $::build/08_place.odb
lock_spares
read_corners
read_sdc $::flow(SDC)
unset_case_analysis [get_ports scan_en]
set_estimates

# The tree builder times the data paths, so it sees the credit loop's margin too.
loop_margin_on

# CLOCK GATE SPLIT
# A gate that the settings name and that clocks more registers than the limit is split into
# copies with one enable, each for a band of its registers. The tree clocks a gate as early as its
# own subtree is deep, and an enable from a late input can't wait that long.
proc split_clock_gates {patterns limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set named 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set named 1 }
        }
        if {!$named} continue
        set gclk [$inst findITerm GCLK]
        set net [$gclk getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $y $x $iterm]
        }
        set count [llength $sinks]
        set parts [expr {int(ceil(double($count) / $limit))}]
        if {$parts < 2} continue
        set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
        set size [expr {int(ceil(double($count) / $parts))}]
        for {set part 1} {$part < $parts} {incr part} {
            set copy [odb::dbInst_create $block $master "${name}_split$part"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_split$part"]
            [$copy findITerm GCLK] connect $copy_net
            set xs 0
            set ys 0
            set band [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            foreach sink $band {
                lassign $sink y x iterm
                $iterm disconnect
                $iterm connect $copy_net
                incr xs $x
                incr ys $y
            }
            $copy setLocation [expr {$xs / [llength $band]}] [expr {$ys / [llength $band]}]
            $copy setPlacementStatus PLACED
        }
        set xs 0
        set ys 0
        set band [lrange $sinks 0 [expr {$size - 1}]]
        foreach sink $band {
            lassign $sink y x iterm
            incr xs $x
            incr ys $y
        }
        $inst setLocation [expr {$xs / [llength $band]}] [expr {$ys / [llength $band]}]
        puts "CLOCK GATE $name split into $parts for $count registers"
        incr split
    }
    return $split
}

if {[info exists ::flow(CLOCK_GATE_SPLIT)] && $::flow(CLOCK_GATE_SPLIT) ne ""} {
    split_clock_gates $::flow(CLOCK_GATE_SPLIT_CELLS) $::flow(CLOCK_GATE_SPLIT)
    global_connect
    detailed_placement
}

# TREE
# Each SRAM sits behind its own clock gate, which the tree builder balances against the register
# branches. Taking the SRAM pins off during the build made that gate a leaf instead, and clocked
# the SRAMs about 200 ps late.
clock_tree_synthesis \
    -root_buf $::flow(CLOCK_ROOT) \
    -buf_list $::flow(CLOCK_BUFFERS) \
    -max_skew $::flow(CLOCK_MAX_SKEW) \
    -sink_clustering_size $::flow(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::flow(CLOCK_CLUSTER_DIAMETER)

# REPAIR
# The SDC is read again, so that the port delays count from the mean arrival of the built tree.
read_constraints
estimate_parasitics -placement
repair_design
run_hook repair
loop_margin_on
repair_timing -setup -setup_margin $::flow(SETUP_MARGIN)
repair_timing -recover_power 100 -setup_margin $::flow(POWER_SETUP_MARGIN)
set ::hold_options {}
run_hook hold
repair_timing -hold -hold_margin $::flow(HOLD_MARGIN) {*}$::hold_options
loop_margin_off

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set reports $::build/reports
file mkdir $reports
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner > $reports/09_cts_skew_$corner.rpt
    report_clock_skew -hold -corner $corner >> $reports/09_cts_skew_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/09_cts_hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/09_cts_setup.rpt
report_tns > $reports/09_cts_summary.rpt
report_wns >> $reports/09_cts_summary.rpt
report_worst_slack -max >> $reports/09_cts_summary.rpt
report_worst_slack -min >> $reports/09_cts_summary.rpt
report_design_area >> $reports/09_cts_summary.rpt

# SRAM clocks against the registers
set mean [mean_clock_arrival clk slow]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        puts [format "SRAM CLOCK %s %.1f ps against a register mean of %.1f ps" \
            [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
    }
}

# Credit loop
set cells [get_cells -hierarchical $::flow(CREDIT_LOOP_CELLS)]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $reports/09_cts_credit_loop.rpt

# CHECKPOINT
unlock_spares
write_db $::build/09_cts.odb

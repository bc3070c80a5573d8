source flow/common.tcl
open_stage 05_gplace

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# DOMAINS
# The tiles' chains pass through the cluster's ports already. The center column's own flops form
# two chains, one for each clock, so that no chain crosses from the timer domain into clk.
set timer_net [[$block findBTerm $::flow(TIMER_CLOCK)] getNet]
set core {}
set timer {}
set band [expr {5 * $unit}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {[[$inst findITerm CLK] getNet] eq $timer_net} {
        lappend timer [list $row $key $inst]
    } else {
        lappend core [list $row $key $inst]
    }
}

# ORDER BY LOCATION
# A snake over bands of 5 um from the north edge, where the scan ports are. A chain that would end
# on a synchronizer's first stage ends on the flop before it instead, since the last flop of a
# chain is sampled at the port without a synchronizer. The same holds for the register that a
# synchronizer samples, which must feed nothing but flops.
proc chain_order {flops} {
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        lappend order [lindex $item 2]
    }
    set last [lindex $order end]
    set name [$last getName]
    if {[string match $::flow(SYNC_FIRST_STAGES) $name] || [string match $::flow(CROSSING_SOURCES) $name]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    return $order
}

# CHAINS
# Synthesis held each unused scan_out low through a buffer from a tie cell. That buffer now takes
# the chain's last flop, and the scan input gets a buffer of its own once it has a load.
foreach {chain flops} [list $::flow(CORE_CHAIN) $core $::flow(TIMER_CHAIN) $timer] {
    set order [chain_order $flops]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set feed $port_net
    set index 0
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $feed
        set qn [$flop findITerm QN]
        set feed [$qn getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block scan_link_${chain}_$index]
            $qn connect $feed
        }
        incr index
    }
    # Repair would take a buffer that it did not place for a port away again.
    insert_buffer -net [$port_net getName] -buffer_cell $::flow(PORT_BUFFER_IN) \
        -buffer_name scan_in_${chain}_port -net_name scan_in_${chain}_buffered
    set_dont_touch [get_cells scan_in_${chain}_port*]

    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no buffer to take the chain"
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $feed
    if {[llength [$tie getITerms]] <= 1} {
        foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie
    }
    puts "SCAN chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}
global_connect

# CHECKPOINT
write_db $::build/07_stitch.odb

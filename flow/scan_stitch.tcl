source flow/common.tcl
read_db $::build/06_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# ORDER BY CLOCK AND LOCATION
# Flops behind one clock gate stay together, because a shift between two gated branches meets
# the skew between them and took most of the hold buffers. Each group is a snake over bands of
# 5 um, and the groups follow each other from the north edge, where the scan ports are.
set band [expr {5 * $unit}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $row $key $y $inst]
}
set order {}
dict for {clock members} $groups {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 2]}] }
    lappend order [list [expr {-$sum / [llength $members]}] $clock]
}
set flops {}
foreach entry [lsort -real -index 0 $order] {
    set members [dict get $groups [lindex $entry 1]]
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend flops [list [lindex $member 0] [lindex $member 1] [lindex $member 3]]
    }
}
puts "SCAN [dict size $groups] clock groups"

# CHAINS
# Chains take equal runs of the snake. Synthesis held each scan_out low through a buffer from a
# tie cell: that buffer now takes the last flop of its chain.
set count [llength $flops]
set chains $::flow(CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set index $first} {$index <= $last} {incr index} {
        set flop [lindex $flops $index 2]
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $feed
        set qn [$flop findITerm QN]
        set feed [$qn getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block scan_link_${chain}_$index]
            $qn connect $feed
        }
    }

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
    if {![llength [$tie getITerms]] || [llength [$tie getITerms]] == 1} {
        foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie
    }
    puts "SCAN chain $chain: [expr {$last - $first + 1}] flops"
}
global_connect

# CHECKPOINT
write_db $::build/07_stitch.odb

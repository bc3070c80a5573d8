source flow/common.tcl
read_db $::build/03_pdn.odb

# SCAN SWAP
# Each DFFHQN becomes the SDFH of its size and Vt under the same name. SDFH has only QN, like the
# flop it replaces, so the register keeps its polarity and the chains invert at every stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops"

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low, which would stop their
# registers in shift: each takes scan_en instead, as the gates of the RTL do.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr opened
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "clock gate [$inst getName] had its test enable on [$net getName], not a tie"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "SCAN opened $opened clock gates in shift"

# The gates drive the leaf buffers of their branches directly at this size, which takes a level
# out of the tree and the buffers that matched it on the free branches.
set master [$db findMaster $::flow(CLOCK_GATE_LAYOUT)]
set sized 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr sized
    }
}
puts "SCAN sized $sized clock gates to $::flow(CLOCK_GATE_LAYOUT)"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left flops have no scan twin" }

# CHECKPOINT
write_db $::build/04_scan.odb

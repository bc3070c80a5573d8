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

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left flops have no scan twin" }

# CHECKPOINT
write_db $::build/04_scan.odb

source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl

read_db $::env(FLOW_ECO_START)
read_corners
read_constraints
set reports $::build/reports
file mkdir $reports
set before [cell_snapshot]

# NETS OF REVISION A
# Register outputs go by their register's name, and the QN of tile_rst_n is the reset itself,
# active high. The write strobe of STATUS is a net that synthesis keeps by its RTL name. The
# other two nets have made-up names that follow what they compute (the address is not STATUS;
# a read access out of reset), so a resynthesis that leaves them as they are keeps the names.
# Each is held to the fan-in it was chosen for.
set event_n [pin_net {u_conn.idle_close_event$_SDFF_PP0_} QN]
set wdata_n [pin_net {u_regs.access_wdata[6]$_SDFFE_PP0P_} QN]
set reset [pin_net {tile_rst_n$_DFF_P_} QN]
set response [find_inst {u_regs.response_data[6]$_SDFFE_PP0P_}]
set response_d [pin_net [$response getName] D]

set write_status [find_net u_regs.write_status]
expect_cone $write_status {u_regs.access_valid u_regs.access_write u_regs.access_address*}
# The 1.0 GHz tile of release 1.5 names the same function _275214505429_.
set other_address [[ord::get_db_block] findNet _767208159869_]
if {$other_address eq "NULL"} {
    set other_address [find_net _275214505429_]
}
expect_cone $other_address {u_regs.access_address*}
# The read strobe's synthesis may leave only its complement, an OR3 of the same registers, whose
# name follows what it computes as well. A spare inverter then makes the strobe at the read gate.
set read [[ord::get_db_block] findNet _797961961824_]
if {$read ne "NULL"} {
    expect_cone $read {tile_rst_n u_regs.access_valid u_regs.access_write}
} else {
    set read_n [find_net _636206754863_]
    expect_cone $read_n {tile_rst_n u_regs.access_valid u_regs.access_write}
}

# STATUS FLOP
# The bit is the spare flop nearest the response register. It keeps its clock leaf and its place
# on the scan chain, and it stores the bit itself, so its QN reads the bit inverted.
lassign [$response getLocation] x y
set flop [free_spare flop $x $y]
check_ungated $flop
set bit_n [[$flop findITerm QN] getNet]
lassign [$flop getLocation] x y

start_routing

# SET AND CLEAR
# keep_n = ~bit | (write_status & wdata[6])
# d      = ~reset & (idle_close_event | ~keep_n)
set keep_gate [free_spare AO21 $x $y]
set keep_n [new_net eco_idle_close_keep_n]
attach $keep_gate A1 [nearest_copy $write_status 0 $x $y]
attach $keep_gate A2 [nearest_copy $wdata_n 1 $x $y]
attach $keep_gate B $bit_n
attach $keep_gate Y $keep_n

# Both B inputs take the reset, which makes the AOI22 an AOI21.
set next_gate [free_spare AOI22 $x $y]
set next [new_net eco_idle_close_next]
set reset_copy [nearest_copy $reset 0 $x $y]
attach $next_gate A1 [nearest_copy $event_n 0 $x $y]
attach $next_gate A2 $keep_n
attach $next_gate B1 $reset_copy
attach $next_gate B2 $reset_copy
attach $next_gate Y $next
attach $flop D $next

# READ OF STATUS BIT 6
# The read data of bit 6 is 0 at the STATUS address in revision A, so the bit is ORed in ahead of
# the response register: d = d_A | (read & address == STATUS & bit).
lassign [$response getLocation] x y
set hit_gate [free_spare NOR2 $x $y]
set hit [new_net eco_idle_close_read]
attach $hit_gate A $bit_n
attach $hit_gate B $other_address
attach $hit_gate Y $hit

set spares [list $flop $keep_gate $next_gate $hit_gate]
if {$read eq "NULL"} {
    set read_inverter [free_spare INV $x $y]
    set read [new_net eco_idle_close_read_strobe]
    attach $read_inverter A [nearest_copy $read_n 0 $x $y]
    attach $read_inverter Y $read
    lappend spares $read_inverter
}

set read_gate [free_spare AO21 $x $y]
lappend spares $read_gate
set response_next [new_net eco_response_data_6]
attach $read_gate A1 $hit
attach $read_gate A2 $read
attach $read_gate B $response_d
attach $read_gate Y $response_next
attach $response D $response_next

# ROUTING
route_touched $reports/11_eco_drc.rpt
check_cells $before

# CHECKPOINT
write_db $::build/11_eco.odb
report_spares $spares $reports/11_eco_paths.rpt

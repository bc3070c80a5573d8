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
# avail_frames[0] must feed the OR over the available count and nothing else.
set bit0 [find_net {u_pack.u_credit_check/avail_frames[0]}]
set loads {}
foreach iterm [$bit0 getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "avail_frames\[0\] has [llength $loads] loads, one OR expected"
}
set or_pin [lindex $loads 0]
set or_gate [$or_pin getInst]
if {![string match OR* [[$or_gate getMaster] getName]] || ![string match u_pack.u_credit_check/* [$or_gate getName]]} {
    error "avail_frames\[0\] feeds [$or_gate getName], not an OR of credit_check"
}
set matched_n [pin_net {u_conn.rate_matched$_SDFF_PP0_} QN]

# RESERVE
# The flag's register gives it inverted on QN, so the AND needs no inverter ahead of it:
# bit 0 counts only while rate_matched is 0.
lassign [$or_gate getLocation] x y
start_routing
set and_gate [free_spare AND2 $x $y]
set bit0_free [new_net eco_avail_frames_0_unmatched]
attach $and_gate A $bit0
attach $and_gate B [nearest_copy $matched_n 0 $x $y]
attach $and_gate Y $bit0_free
attach $or_gate [[$or_pin getMTerm] getName] $bit0_free

# ROUTING
route_touched $reports/11_eco_drc.rpt
check_cells $before

# CHECKPOINT
write_db $::build/11_eco.odb
report_spares [list $and_gate] $reports/11_eco_paths.rpt

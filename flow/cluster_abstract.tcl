source flow/common.tcl

# Each corner's view is written in a session that has only that corner's libraries, the tile's
# view of the same corner among them, because with several loaded every view takes the slow
# clock-to-output. The SDC has no set_driving_cell, which would count the clock port's driver
# into every arc.
set corner $::env(FLOW_CORNER)
set top $::flow(TOP)
set final $::build/final

read_db $::build/11_eco.odb
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_ABSTRACT_SDC)
read_spef $final/$top.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $final/${top}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final/$top.lef
}

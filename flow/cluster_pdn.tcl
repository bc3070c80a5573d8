source flow/common.tcl
read_db $::build/02_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rows of the column and the channels take their supply from the M7 straps through stacked
# vias. M7 is also the cluster's top layer for signals, so the straps take a fifth of it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::flow(M7_WIDTH) -spacing $::flow(M7_SPACING) \
    -pitch $::flow(M7_PITCH) -offset $::flow(M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::flow(M7_CUT_PITCH)

# TILE GRID
# The straps cross each tile's M6 supply pins, which run the tile's full width. The default via
# arrays between M6 and M7 stand closer than the kit's rules allow.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $::flow(TILE_MASTER)
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $::flow(M7_CUT_PITCH)

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::build/03_pdn.odb

source flow/common.tcl
read_db $::build/02_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::flow(M5_WIDTH) -spacing 0.072 \
    -pitch $::flow(M5_PITCH) -offset $::flow(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::flow(M6_WIDTH) -spacing 0.096 \
    -pitch $::flow(M6_PITCH) -offset $::flow(M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supply as M4 stripes, which join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $::flow(HALO) $::flow(HALO) $::flow(HALO) $::flow(HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::build/03_pdn.odb

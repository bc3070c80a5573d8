# DESIGN
TOP = link_cluster
DESIGN = designs/cluster.json
SDC = constraints/cluster_func.sdc
SHIFT_SDC = constraints/cluster_shift.sdc

# SYNTHESIS
VT = R L
# Flops map only to DFFHQNx1 to x3, which have SDFH twins. The other cells are those the
# platform bars, and instantiated clock gates stay.
DONT_USE = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
KEEP_MODULES =
KEEP_NETS =
BLACKBOX = link_tile

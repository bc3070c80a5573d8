# DESIGN
TOP = link_tile
DESIGN = designs/tile.json
SDC = constraints/tile_func.sdc
SHIFT_SDC = constraints/tile_shift.sdc

# SYNTHESIS
VT = R L
# Flops map only to DFFHQNx1 to x3, which have SDFH twins. The other cells are those the
# platform bars, and instantiated clock gates stay.
DONT_USE = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
KEEP_MODULES = credit_check
KEEP_NETS = *avail_frames* *idle_close_event*
BLACKBOX =

# FLOORPLAN
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
SPARE_SHARE = 0.023
BUFFER_SHARE = 0.03
SRAM_TX = *u_rm_tx*
SRAM_RX = *u_rm_rx*
SRAM_ORIENT = R0
SRAM_GAP = 12.0
HALO = 1.08
HALO_PINS = 2.16
TAP_DISTANCE = 25
PIN_LAYER = M5
PIN_LAYER_SPILL = M3
PIN_LAYER_SIDE = M4
PIN_TRACKS = 2

# POWER GRID
M5_WIDTH = 0.12
M5_PITCH = 5.4
M5_OFFSET = 0.3
M6_WIDTH = 0.288
M6_PITCH = 5.4
M6_OFFSET = 0.513
MIN_LAYER = M1
MAX_LAYER = M7

# SCAN
CHAINS = 1

# PLACEMENT
DENSITY = 0.62
REGION = 25
SPARE_HEAVY = *u_credit_check* u_conn.* u_regs.*
SPARE_HEAVY_SHARE = 0.027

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

# FLOORPLAN
# Tiles 0 to 3 stand west of the center column in R0 and tiles 4 to 7 east of it in MY, so that
# every tile's inner edge, with its chain pins and SRAM column, faces the column.
TILE_MASTER = link_tile
TILES_WEST = u_tile_0 u_tile_1 u_tile_2 u_tile_3
TILES_EAST = u_tile_4 u_tile_5 u_tile_6 u_tile_7
TILE_GAP = 2.0
EDGE_GAP = 2.0
COLUMN_WIDTH = 30.0
# The specification's limit on channels, which bounds the north channel
CHANNEL_LIMIT = 12.0
SOUTH_STRIP = 3.0
HALO = 0.54
HALO_SIDE = 1.08
TAP_DISTANCE = 25
PIN_LAYER = M5
PIN_LAYER_SPILL = M3
PIN_TRACKS = 2
PORT_BUFFER_IN = BUFx2_ASAP7_75t_R
PORT_BUFFER_OUT = BUFx4_ASAP7_75t_R
CLOCK_PORTS = clk tmr_clk

# POWER GRID
# M1 and M2 rails are fed from M7 straps through stacked vias, and the same straps cross the
# tiles' M6 supply pins.
M7_WIDTH = 0.544
M7_SPACING = 2.156
M7_PITCH = 5.4
M7_OFFSET = 1.0
M7_CUT_PITCH = 0.34 0.08
MAX_LAYER = M7

# SCAN
# Chain 32 holds the center column's core flops and chain 33 the timer domain alone. No chain may
# end on a synchronizer's first stage.
CORE_CHAIN = 32
TIMER_CHAIN = 33
TIMER_CLOCK = tmr_clk
SYNC_FIRST_STAGES = *.meta*
CROSSING_SOURCES = *u_tmr_tick.level*

# PLACEMENT
DENSITY = 0.55

# CLOCK TREE
# The tiles' clock pins are sinks with the insertion delay of the tile's timing view, so the tree
# reaches them earlier than the column's flops.
CLOCK_LAYER = M5
CLOCK_ROOT = BUFx12f_ASAP7_75t_L
CLOCK_GATE_LAYOUT = ICGx4_ASAP7_75t_R
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_MAX_SKEW = 30
CLOCK_CLUSTER_SIZE = 24
CLOCK_CLUSTER_DIAMETER = 20
CLOCK_SMALL_TREE = BUFx4f_ASAP7_75t_L
SETUP_MARGIN = 20
HOLD_MARGIN = 10

# ROUTING
ROUTE_MIN_LAYER = M2
CLOCK_MIN_LAYER = M4
ROUTE_ADJUSTMENT = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# The routed cluster is mended up to the repair's own hold margin. Sign-off found 4 ps less hold
# than the flow at a tile input (xb_tx_data into tile 6), 4.6 ps against 8.7 ps.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10

# FINISH
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

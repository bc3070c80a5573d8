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
# Register groups with an enable get a clock gate, up to 64 flops a gate. The registers behind
# the RTL's bank gate of tile_regs keep their multiplexers, and so do the write data and read
# response of tile_regs, whose nets the idle-close change of revision B takes as they were.
CLOCK_GATE = ICGx1_ASAP7_75t_R
CLOCK_GATE_BITS = 64
CLOCK_GATE_EXCEPT = u_regs.crc_errors* u_regs.idle_limit* u_regs.rx_frames* u_regs.tx_frames* u_regs.status* u_regs.access_wdata* u_regs.response_data*
# The units that neither revision-B change touches keep their ports and are built once, so that
# a resynthesis after a change builds them gate for gate as revision A did.
KEEP_MODULES = credit_check tx_crc rx_crc tx_scramble rx_descramble
KEEP_NETS = *avail_frames* *idle_close_event* *write_status*
BLACKBOX =

# FLOORPLAN
# The outline and pins are release 1.1's, which the cluster and the 1.1 GHz grade are built on.
# The repaired RTL's cells would widen a die that follows the target by four sites, so the width
# is given and holds while the cells fill it within the target's tolerance.
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
DIE_WIDTH = 53.892
# Spares are placed before the clock tree and repair, which grew a region's cell area by up to
# 18.5% (region 1_5, make tile-final after the build of the kept units), and the final layout
# must keep 2% in every region and 2.5% where revision B draws: the shares allow 25% of growth.
SPARE_SHARE = 0.026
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
MAX_LAYER = M6

# SCAN
CHAINS = 4

# PLACEMENT
DENSITY = 0.62
REGION = 25
SPARE_HEAVY = *u_credit_check* u_conn.* u_regs.*
SPARE_HEAVY_SHARE = 0.031
# The spares of a region start at the mean of its cells, SPARE_MARGIN (um) inside the region at
# least, and with SPARE_LOCK = 1 the stages after placement move none of them. Without either,
# region 1_0 of release 1.5's tile lost its spare flop out of the region, as the grade's did.
SPARE_MARGIN = 7
SPARE_LOCK = 1

# CLOCK TREE
# M5 is the layer that the estimates of clock wires take.
CLOCK_LAYER = M5
CLOCK_ROOT = BUFx12f_ASAP7_75t_L
CLOCK_GATE_LAYOUT = ICGx4_ASAP7_75t_R
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CLOCK_MAX_SKEW = 30
CLOCK_CLUSTER_SIZE = 24
CLOCK_CLUSTER_DIAMETER = 20
# The tree builder balances every branch to the gate whose own subtree is deepest. The queue gate
# of the connection unit clocks 340 registers, more than twice any other gate, and is split into
# bands of at most 140 registers, so that its subtrees are as deep as those of the other large gates.
CLOCK_GATE_SPLIT = 140
CLOCK_GATE_SPLIT_CELLS = *
SETUP_MARGIN = 20
HOLD_MARGIN = 10
CREDIT_LOOP_CELLS = *u_credit_check*
# The SDC's 30 ps and 170 ps more on the credit loop, which must keep 190 ps on the final layout.
# The tree moves the loop's ends: with 100 ps more the loop came out between 167 and 237 ps, and
# with 140 ps at 177 ps, after global routes had taken 31 ps of it.
CREDIT_LOOP_UNCERTAINTY = 200
# Power recovery gives back slack above this margin, the credit loop's held apart.
POWER_SETUP_MARGIN = 45

# ROUTING
ROUTE_MIN_LAYER = M2
CLOCK_MIN_LAYER = M4
ROUTE_ADJUSTMENT = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
# Routed setup came out 15 to 19 ps better than the estimate at global route, and the routed
# tile's last misses go to the ECO stage.
ROUTE_SETUP_FLOOR = -50
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 8

# FINISH
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# 1.1 GHz GRADE OF THE TILE
# The released tile's settings, with the values below in their place. flow/settings.py writes the
# whole file into the grade's build folder.
BASE = flow/tile.mk

# DESIGN
# The copy of the RTL with the grade's patches (make grade-sources)
DESIGN = designs/tile_1100.json

# CONSTRAINTS
# The period and the port budgets, in ps, that the constraints take as environment variables.
# Each budget is the worst input or output delay that the routed cluster needs at the tile's pins
# at the grade (make cluster_1100-port-delays), rounded up to 5 ps. Hold buffers at the cluster's
# inputs give the phy and beat inputs budgets of their own.
SDC_VARS = CLK_PERIOD=909 PHY_BUDGET=430 PHY_IN_BUDGET=510 DATA_BUDGET=590 BEAT_BUDGET=645 NEAR_BUDGET=600

# SYNTHESIS
# The values that the grade's RTL patch works out ahead of a late handshake input stay nets of
# their own, so that xb_tx_valid and xb_rx_ready meet only the selects in front of ready_q and the
# clock gates.
KEEP_NETS = *avail_frames* *idle_close_event* *write_status* *g_tx_input.ready_take *g_tx_input.ready_idle *g_tx_input.skid_next_take *g_tx_input.s0_free *sram_beat_if_* *buffer_write_if_* *head_enable_if_*

# FLOORPLAN
# Release 1.1's die width, so that the grade is a drop-in for the expander's floorplan. The
# height follows the SRAM column as in release 1.1, and the pins their names and the width.
DIE_WIDTH = 53.892

# SYNTHESIS
# Synthesis maps to RVT and LVT as release 1.1 does. SLVT is left to the repairs in layout, which
# swap it onto the paths that need it.
VT = R L SL
SYNTH_DONT_USE = *_ASAP7_75t_SL

# PLACEMENT
# Region 1_0's spares start 3 um inside its west edge, and legalization pushed its spare flop
# 4.9 um west, out of the region (final layout of 2d63e83). Seven um of margin keep the largest
# spread that detailed placement gave either tile's spares, 4.9 um, inside every region. With
# that margin alone, the clock-tree stage moved region 1_5's spare flop 7.8 um west and out of the
# region (working build of this change), so the stages after placement also hold the spares.
SPARE_MARGIN = 7
SPARE_LOCK = 1

# CLOCK TREE
# The crossbar handshake inputs end at the rate-match clock gates, which the tree clocks about
# 110 ps before the registers. An LVT gate needs 17 ps less setup there.
CLOCK_GATE_LAYOUT = ICGx4_ASAP7_75t_L
# Each rate-match gate clocks 133 to 140 registers, and its subtree is about 110 ps deep. Split into
# gates of at most 24 registers, one sink cluster each, it is clocked 50 ps and more later.
CLOCK_GATE_SPLIT = 24
CLOCK_GATE_SPLIT_CELLS = *u_rm_rx.g_buffer* *u_rm_rx.u_head_gate* *u_rm_rx.g_rx_store.u_store_gate* *u_rm_tx.g_tx_input.u_skid_gate* *u_rm_tx.u_s0_gate*
# 130 ps on the credit loop, for the grade's bar of 133 ps (110 ps kept only 134.9 ps at global
# route). It sits on the paths through the loop alone: as uncertainty on the loop's endpoints it
# also fell on xb_tx_valid into ready_q, which repair then left 8 ps short.
CREDIT_LOOP_MARGIN = 130

# FINISH
# Fill follows the threshold voltage of the cells beside it, SLVT included.
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

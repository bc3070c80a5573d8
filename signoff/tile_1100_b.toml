include = "signoff/tile_1100.limits.toml"
name = "tile_1100_b"
design = "designs/tile_1100_b.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Revision B of the 1.1 GHz grade's tile. The flow's build folder; -D build=FOLDER judges another run.
[vars]
build = "build/tile_1100_b"

[files]
synth = "$build/synth/link_tile.v"
def = "$build/final/link_tile.def"
gds = "$build/final/link_tile.gds"

# The grade's period and port budgets, in ps, as flow/tile_1100.mk gives them to the flow
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]
vars = { CLK_PERIOD = "909", PHY_BUDGET = "430", PHY_IN_BUDGET = "510", DATA_BUDGET = "590", BEAT_BUDGET = "645", NEAR_BUDGET = "600" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["xb_tx_data*", "xb_tx_sof", "xb_tx_eof", "xb_tx_dwords*", "xb_tx_err"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["xb_rx_*", "xb_tx_valid", "xb_tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["xb_rx_*", "xb_tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["xb_con_*", "cfg_*", "rst_n", "tmr_tick", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Revision B rewires placed spares of the grade's routed revision-A tile and nothing else.
[frozen]
start = "build/tile_1100/final/link_tile.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

include = "signoff/tile.limits.toml"
name = "tile_b"
design = "designs/tile_b.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The flow's build folder; -D build=FOLDER judges another run of the same flow.
[vars]
build = "build/tile_b"

[files]
synth = "$build/synth/link_tile.v"
def = "$build/final/link_tile.def"
gds = "$build/final/link_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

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
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["xb_rx_*", "xb_tx_*"]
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

# Revision B rewires placed spares of the routed revision-A tile and nothing else.
[frozen]
start = "build/tile/final/link_tile.def"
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

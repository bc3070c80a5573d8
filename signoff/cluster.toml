include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

# The flows' build folders; -D build=FOLDER and -D tile=FOLDER judge other runs of the same flows.
[vars]
build = "build/cluster"
tile = "build/tile"

[files]
synth = "$build/synth/link_cluster.v"
def = "$build/final/link_cluster.def"
gds = "$build/final/link_cluster.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "link_tile"
lef = "$tile/final/link_tile.lef"
gds = "$tile/final/link_tile.gds"
lib = { slow = "$tile/final/link_tile_slow.lib", typical = "$tile/final/link_tile_typical.lib", fast = "$tile/final/link_tile_fast.lib" }

[[allow]]
what = "constant_output"
names = ["xb_cfg_out_dwords", "xb_cfg_out_err"]
reason = "a configuration response is always one beat of four dwords, and its errors are reported in the command lane"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tmr_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "tmr_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops take their scan inputs, so the resets reach no flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_tmr_tick.level"]
reason = "the 1 us timer level crosses from tmr_clk into clk through a two-flop synchronizer"

[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["xb_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "tmr_clk", "rst_n", "tmr_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

include = "signoff/cluster_1100.limits.toml"
name = "cluster_1100_b"
design = "designs/cluster_1100_b.json"

# The 1.1 GHz grade's cluster at the B stepping. The flows' build folders; -D build=FOLDER and
# -D tile=FOLDER judge other runs. The cluster's own RTL is that of revision A and the tile is a
# black box in its synthesis, so the grade's revision-A netlist stands.
[vars]
build = "build/cluster_1100_b"
tile = "build/tile_1100_b"
start = "build/cluster_1100"

[files]
synth = "$start/synth/link_cluster.v"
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
report = "build/signoff/tile_1100_b/report.json"

[[allow]]
what = "constant_output"
names = ["xb_cfg_out_dwords", "xb_cfg_out_err"]
reason = "a configuration response is always one beat of four dwords, and its errors are reported in the command lane"

[[allow]]
what = "constant_output"
names = ["xb_cfg_out_data[0]", "xb_cfg_out_data[2]", "xb_cfg_out_data[3]", "xb_cfg_out_data[4]", "xb_cfg_out_data[5]", "xb_cfg_out_data[6]", "xb_cfg_out_data[7]", "xb_cfg_out_data[8]", "xb_cfg_out_data[9]", "xb_cfg_out_data[10]", "xb_cfg_out_data[11]", "xb_cfg_out_data[12]", "xb_cfg_out_data[13]", "xb_cfg_out_data[14]", "xb_cfg_out_data[15]", "xb_cfg_out_data[16]", "xb_cfg_out_data[17]", "xb_cfg_out_data[18]", "xb_cfg_out_data[19]", "xb_cfg_out_data[20]", "xb_cfg_out_data[21]", "xb_cfg_out_data[22]", "xb_cfg_out_data[23]", "xb_cfg_out_data[24]", "xb_cfg_out_data[25]", "xb_cfg_out_data[26]", "xb_cfg_out_data[27]", "xb_cfg_out_data[28]", "xb_cfg_out_data[29]"]
reason = "lane 0 of every configuration response is the same start dword (kind 2'b11, length 2), whose zero bits are constant"

# The grade's period of clk, in ps, as flow/cluster_1100.mk gives it to the flow
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]
vars = { CLK_PERIOD = "909" }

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

[[coverage.exclude]]
module = "cfg_decoder"
text = ["count == TIMEOUT_LAST"]
reason = "a tile answers a chain request a few cycles after its last byte, so the 255-cycle chain time-out runs out only on a broken tile, which no input at the ports can make"

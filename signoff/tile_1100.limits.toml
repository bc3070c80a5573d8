kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.3

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_frame_cycles"
max = 66

[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

[[goal]]
figure = "bench_burst_full_frames"
min = 3

[[goal]]
figure = "burst_short_margin"
value = "bench_burst_short_frames - bench_desc_depth"
min = 0

[[goal]]
figure = "die_area_um2"
max = 10000

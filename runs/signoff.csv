name,figure,value
cluster,bench_desc_depth,16
cluster,bench_frame_cycles,66
cluster,bench_rx_latency_cycles,6
cluster,bench_tx_latency_cycles,5
cluster,cell_area_um2,1884.33
cluster,core_area_um2,92637.3
cluster,die_area_um2,92893.6
cluster,excepted_endpoints,12
cluster,exceptions,10
cluster,hold_slack_ns,0.004261
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,141.746
cluster,setup_slack_ns,0.053036
cluster,synth_cells,7421
cluster,timed_endpoints,17984
cluster,wire_length_um,171188
tile,bench_burst_full_frames,3
tile,bench_burst_short_frames,16
tile,bench_desc_depth,16
tile,bench_frame_cycles,66
tile,bench_rx_latency_cycles,6
tile,bench_tx_latency_cycles,5
tile,burst_short_margin,0
tile,cell_area_um2,3747.99
tile,core_area_um2,9647.06
tile,die_area_um2,9675.99
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.00585
tile,period_ns,1
tile,power_mw,17.0224
tile,setup_slack_ns,0.058125
tile,synth_cells,17987
tile,timed_endpoints,22040
tile,wire_length_um,160464

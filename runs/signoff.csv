name,figure,value
cluster,bench_desc_depth,16
cluster,bench_frame_cycles,66
cluster,bench_rx_latency_cycles,6
cluster,bench_tx_latency_cycles,5
cluster,cell_area_um2,1944.46
cluster,core_area_um2,92468.6
cluster,die_area_um2,92724.4
cluster,excepted_endpoints,12
cluster,exceptions,10
cluster,hold_slack_ns,0.012303
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,140.616
cluster,setup_slack_ns,0.051506
cluster,synth_cells,7421
cluster,timed_endpoints,17984
cluster,wire_length_um,171359
tile,bench_burst_full_frames,3
tile,bench_burst_short_frames,16
tile,bench_desc_depth,16
tile,bench_frame_cycles,66
tile,bench_rx_latency_cycles,6
tile,bench_tx_latency_cycles,5
tile,burst_short_margin,0
tile,cell_area_um2,3682.56
tile,core_area_um2,9627.61
tile,die_area_um2,9656.48
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.004665
tile,period_ns,1
tile,power_mw,16.8432
tile,setup_slack_ns,0.080242
tile,synth_cells,18076
tile,timed_endpoints,21928
tile,wire_length_um,160103

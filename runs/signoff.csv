name,figure,value
cluster,bench_desc_depth,16
cluster,bench_frame_cycles,66
cluster,bench_rx_latency_cycles,6
cluster,bench_tx_latency_cycles,5
cluster,cell_area_um2,1824.73
cluster,core_area_um2,93143.3
cluster,die_area_um2,93400.9
cluster,excepted_endpoints,12
cluster,exceptions,10
cluster,hold_slack_ns,0.010907
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,133.089
cluster,setup_slack_ns,0.043314
cluster,synth_cells,7421
cluster,timed_endpoints,17984
cluster,wire_length_um,172495
cluster_1100,bench_desc_depth,16
cluster_1100,bench_frame_cycles,66
cluster_1100,bench_rx_latency_cycles,6
cluster_1100,bench_tx_latency_cycles,5
cluster_1100,cell_area_um2,1797.87
cluster_1100,core_area_um2,93143.3
cluster_1100,die_area_um2,93400.9
cluster_1100,excepted_endpoints,12
cluster_1100,exceptions,10
cluster_1100,hold_slack_ns,0.007821
cluster_1100,max_delays_ns,1
cluster_1100,period_ns,0.909
cluster_1100,power_mw,147.563
cluster_1100,setup_slack_ns,0.028779
cluster_1100,synth_cells,7574
cluster_1100,timed_endpoints,17984
cluster_1100,wire_length_um,167962
cluster_1100_b,bench_desc_depth,16
cluster_1100_b,bench_frame_cycles,66
cluster_1100_b,bench_rx_latency_cycles,6
cluster_1100_b,bench_tx_latency_cycles,5
cluster_1100_b,cell_area_um2,1797.87
cluster_1100_b,core_area_um2,93143.3
cluster_1100_b,die_area_um2,93400.9
cluster_1100_b,excepted_endpoints,12
cluster_1100_b,exceptions,10
cluster_1100_b,hold_slack_ns,0.007821
cluster_1100_b,max_delays_ns,1
cluster_1100_b,period_ns,0.909
cluster_1100_b,power_mw,147.564
cluster_1100_b,setup_slack_ns,0.028779
cluster_1100_b,synth_cells,7574
cluster_1100_b,timed_endpoints,17984
cluster_1100_b,wire_length_um,167962
cluster_1100_b_status,bench_desc_depth,16
cluster_1100_b_status,bench_frame_cycles,66
cluster_1100_b_status,bench_rx_latency_cycles,6
cluster_1100_b_status,bench_tx_latency_cycles,5
cluster_1100_b_status,cell_area_um2,1797.87
cluster_1100_b_status,core_area_um2,93143.3
cluster_1100_b_status,die_area_um2,93400.9
cluster_1100_b_status,excepted_endpoints,12
cluster_1100_b_status,exceptions,10
cluster_1100_b_status,hold_slack_ns,0.007821
cluster_1100_b_status,max_delays_ns,1
cluster_1100_b_status,period_ns,0.909
cluster_1100_b_status,power_mw,147.563
cluster_1100_b_status,setup_slack_ns,0.028779
cluster_1100_b_status,synth_cells,7574
cluster_1100_b_status,timed_endpoints,17984
cluster_1100_b_status,wire_length_um,167962
cluster_b,bench_desc_depth,16
cluster_b,bench_frame_cycles,66
cluster_b,bench_rx_latency_cycles,6
cluster_b,bench_tx_latency_cycles,5
cluster_b,cell_area_um2,1824.73
cluster_b,core_area_um2,93143.3
cluster_b,die_area_um2,93400.9
cluster_b,excepted_endpoints,12
cluster_b,exceptions,10
cluster_b,hold_slack_ns,0.010907
cluster_b,max_delays_ns,1
cluster_b,period_ns,1
cluster_b,power_mw,133.091
cluster_b,setup_slack_ns,0.043314
cluster_b,synth_cells,7421
cluster_b,timed_endpoints,17984
cluster_b,wire_length_um,172495
cluster_b_status,bench_desc_depth,16
cluster_b_status,bench_frame_cycles,66
cluster_b_status,bench_rx_latency_cycles,6
cluster_b_status,bench_tx_latency_cycles,5
cluster_b_status,cell_area_um2,1824.73
cluster_b_status,core_area_um2,93143.3
cluster_b_status,die_area_um2,93400.9
cluster_b_status,excepted_endpoints,12
cluster_b_status,exceptions,10
cluster_b_status,hold_slack_ns,0.010907
cluster_b_status,max_delays_ns,1
cluster_b_status,period_ns,1
cluster_b_status,power_mw,133.09
cluster_b_status,setup_slack_ns,0.043314
cluster_b_status,synth_cells,7421
cluster_b_status,timed_endpoints,17984
cluster_b_status,wire_length_um,172495
tile,bench_burst_full_frames,3
tile,bench_burst_short_frames,16
tile,bench_desc_depth,16
tile,bench_frame_cycles,66
tile,bench_rx_latency_cycles,6
tile,bench_tx_latency_cycles,5
tile,burst_short_margin,0
tile,cell_area_um2,3706.97
tile,core_area_um2,9705.41
tile,die_area_um2,9734.51
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008218
tile,period_ns,1
tile,power_mw,15.9339
tile,setup_slack_ns,0.051976
tile,synth_cells,18862
tile,timed_endpoints,22182
tile,wire_length_um,163868
tile_1100,bench_burst_full_frames,3
tile_1100,bench_burst_short_frames,16
tile_1100,bench_desc_depth,16
tile_1100,bench_frame_cycles,66
tile_1100,bench_rx_latency_cycles,6
tile_1100,bench_tx_latency_cycles,5
tile_1100,burst_short_margin,0
tile_1100,cell_area_um2,3752.76
tile_1100,core_area_um2,9705.41
tile_1100,die_area_um2,9734.51
tile_1100,excepted_endpoints,0
tile_1100,exceptions,2
tile_1100,hold_slack_ns,0.007559
tile_1100,period_ns,0.909
tile_1100,power_mw,17.6889
tile_1100,setup_slack_ns,0.011042
tile_1100,synth_cells,18956
tile_1100,timed_endpoints,22248
tile_1100,wire_length_um,166847
tile_1100_b,bench_burst_full_frames,3
tile_1100_b,bench_burst_short_frames,16
tile_1100_b,bench_desc_depth,16
tile_1100_b,bench_frame_cycles,66
tile_1100_b,bench_rx_latency_cycles,6
tile_1100_b,bench_tx_latency_cycles,5
tile_1100_b,burst_short_margin,0
tile_1100_b,cell_area_um2,3752.76
tile_1100_b,core_area_um2,9705.41
tile_1100_b,die_area_um2,9734.51
tile_1100_b,excepted_endpoints,0
tile_1100_b,exceptions,2
tile_1100_b,hold_slack_ns,0.007559
tile_1100_b,period_ns,0.909
tile_1100_b,power_mw,17.6891
tile_1100_b,setup_slack_ns,0.011043
tile_1100_b,synth_cells,18521
tile_1100_b,timed_endpoints,22250
tile_1100_b,wire_length_um,166923
tile_1100_b_status,bench_burst_full_frames,3
tile_1100_b_status,bench_burst_short_frames,16
tile_1100_b_status,bench_desc_depth,16
tile_1100_b_status,bench_frame_cycles,66
tile_1100_b_status,bench_rx_latency_cycles,6
tile_1100_b_status,bench_tx_latency_cycles,5
tile_1100_b_status,burst_short_margin,0
tile_1100_b_status,cell_area_um2,3752.76
tile_1100_b_status,core_area_um2,9705.41
tile_1100_b_status,die_area_um2,9734.51
tile_1100_b_status,excepted_endpoints,0
tile_1100_b_status,exceptions,2
tile_1100_b_status,hold_slack_ns,0.007557
tile_1100_b_status,period_ns,0.909
tile_1100_b_status,power_mw,17.6889
tile_1100_b_status,setup_slack_ns,0.011048
tile_1100_b_status,synth_cells,18531
tile_1100_b_status,timed_endpoints,22250
tile_1100_b_status,wire_length_um,166885
tile_b,bench_burst_full_frames,3
tile_b,bench_burst_short_frames,16
tile_b,bench_desc_depth,16
tile_b,bench_frame_cycles,66
tile_b,bench_rx_latency_cycles,6
tile_b,bench_tx_latency_cycles,5
tile_b,burst_short_margin,0
tile_b,cell_area_um2,3706.97
tile_b,core_area_um2,9705.41
tile_b,die_area_um2,9734.51
tile_b,excepted_endpoints,0
tile_b,exceptions,2
tile_b,hold_slack_ns,0.008152
tile_b,period_ns,1
tile_b,power_mw,15.9342
tile_b,setup_slack_ns,0.051976
tile_b,synth_cells,18267
tile_b,timed_endpoints,22184
tile_b,wire_length_um,163937
tile_b_status,bench_burst_full_frames,3
tile_b_status,bench_burst_short_frames,16
tile_b_status,bench_desc_depth,16
tile_b_status,bench_frame_cycles,66
tile_b_status,bench_rx_latency_cycles,6
tile_b_status,bench_tx_latency_cycles,5
tile_b_status,burst_short_margin,0
tile_b_status,cell_area_um2,3706.97
tile_b_status,core_area_um2,9705.41
tile_b_status,die_area_um2,9734.51
tile_b_status,excepted_endpoints,0
tile_b_status,exceptions,2
tile_b_status,hold_slack_ns,0.008151
tile_b_status,period_ns,1
tile_b_status,power_mw,15.9341
tile_b_status,setup_slack_ns,0.051976
tile_b_status,synth_cells,18263
tile_b_status,timed_endpoints,22184
tile_b_status,wire_length_um,163894

check,figure,value,limit,verdict,date,commit
base-layers-cluster-b,base_layers_differing,0,0,PASS,2026-12-20,b634588-dirty
base-layers-cluster-b,base_layers_missing,0,0,PASS,2026-12-20,b634588-dirty
base-layers-tile-b,base_layers_differing,0,0,PASS,2026-12-20,b634588-dirty
base-layers-tile-b,base_layers_missing,0,0,PASS,2026-12-20,b634588-dirty
base-layers-tile-b-status,base_layers_differing,0,0,PASS,2026-12-20,b634588-dirty
base-layers-tile-b-status,base_layers_missing,0,0,PASS,2026-12-20,b634588-dirty
bench-cluster,bench_frame_cycles,66,max 66,PASS,2026-12-20,b634588-dirty
bench-cluster,bench_rx_latency_cycles,6,max 10,PASS,2026-12-20,b634588-dirty
bench-cluster,bench_tx_latency_cycles,5,max 10,PASS,2026-12-20,b634588-dirty
bench-cluster_b,bench_frame_cycles,66,max 66,PASS,2026-12-20,b634588-dirty
bench-cluster_b,bench_rx_latency_cycles,6,max 10,PASS,2026-12-20,b634588-dirty
bench-cluster_b,bench_tx_latency_cycles,5,max 10,PASS,2026-12-20,b634588-dirty
bench-tile,bench_burst_full_frames,3,min 3,PASS,2026-12-20,b634588-dirty
bench-tile,bench_frame_cycles,66,max 66,PASS,2026-12-20,b634588-dirty
bench-tile,bench_rx_latency_cycles,6,max 8,PASS,2026-12-20,b634588-dirty
bench-tile,bench_tx_latency_cycles,5,max 8,PASS,2026-12-20,b634588-dirty
bench-tile,burst_short_margin,0,min 0,PASS,2026-12-20,b634588-dirty
bench-tile_b,bench_burst_full_frames,3,min 3,PASS,2026-12-20,b634588-dirty
bench-tile_b,bench_frame_cycles,66,max 66,PASS,2026-12-20,b634588-dirty
bench-tile_b,bench_rx_latency_cycles,6,max 8,PASS,2026-12-20,b634588-dirty
bench-tile_b,bench_tx_latency_cycles,5,max 8,PASS,2026-12-20,b634588-dirty
bench-tile_b,burst_short_margin,0,min 0,PASS,2026-12-20,b634588-dirty
bench-tile_b_status,bench_burst_full_frames,3,min 3,PASS,2026-12-20,b634588-dirty
bench-tile_b_status,bench_frame_cycles,66,max 66,PASS,2026-12-20,b634588-dirty
bench-tile_b_status,bench_rx_latency_cycles,6,max 8,PASS,2026-12-20,b634588-dirty
bench-tile_b_status,bench_tx_latency_cycles,5,max 8,PASS,2026-12-20,b634588-dirty
bench-tile_b_status,burst_short_margin,0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_hold_func_fast_ps,11.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_hold_func_slow_ps,22.5,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_hold_shift_fast_ps,11.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_hold_shift_slow_ps,22.5,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_setup_func_fast_ps,250.9,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_setup_func_slow_ps,58.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_setup_shift_fast_ps,9250.9,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_boundary_setup_shift_slow_ps,9058.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_func_fast_ps,10.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_func_slow_ps,22.5,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_shift_fast_ps,10.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_shift_slow_ps,22.5,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_tns_func_fast_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_tns_func_slow_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_hold_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_func_fast_ps,250.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_func_slow_ps,55.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_shift_fast_ps,929.2,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_shift_slow_ps,849.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_tns_func_fast_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_tns_func_slow_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_setup_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-20,b634588-dirty
flat-timing,flat_unannotated_pct,0.000,max 0.1,PASS,2026-12-20,b634588-dirty
flat-timing,port_register_spread_func_fast_clk_ps,13.6,max 50,PASS,2026-12-20,b634588-dirty
flat-timing,port_register_spread_func_fast_tmr_clk_ps,0.1,max 500,PASS,2026-12-20,b634588-dirty
flat-timing,port_register_spread_func_slow_clk_ps,13.6,max 50,PASS,2026-12-20,b634588-dirty
flat-timing,port_register_spread_func_slow_tmr_clk_ps,0.1,max 500,PASS,2026-12-20,b634588-dirty
reset-cluster,unknown_control_outputs,0,0,PASS,2026-12-20,b634588-dirty
reset-cluster,unknown_gated_registers,0,0,PASS,2026-12-20,b634588-dirty
reset-tile,unknown_control_outputs,0,0,PASS,2026-12-20,b634588-dirty
reset-tile,unknown_gated_registers,0,0,PASS,2026-12-20,b634588-dirty
reset-tile_b,unknown_control_outputs,0,0,PASS,2026-12-20,b634588-dirty
reset-tile_b,unknown_gated_registers,0,0,PASS,2026-12-20,b634588-dirty
reset-tile_b_status,unknown_control_outputs,0,0,PASS,2026-12-20,b634588-dirty
reset-tile_b_status,unknown_gated_registers,0,0,PASS,2026-12-20,b634588-dirty
scan-cluster,scan_chains_failing,0,0,PASS,2026-12-20,b634588-dirty
scan-cluster,scan_flops_off_chain,0,0,PASS,2026-12-20,b634588-dirty
scan-tile,scan_chains_failing,0,0,PASS,2026-12-20,b634588-dirty
scan-tile,scan_flops_off_chain,0,0,PASS,2026-12-20,b634588-dirty
scan-tile_b,scan_chains_failing,0,0,PASS,2026-12-20,b634588-dirty
scan-tile_b,scan_flops_off_chain,0,0,PASS,2026-12-20,b634588-dirty
scan-tile_b_status,scan_chains_failing,0,0,PASS,2026-12-20,b634588-dirty
scan-tile_b_status,scan_flops_off_chain,0,0,PASS,2026-12-20,b634588-dirty
slvt-cluster,slvt_pct,0.0,32.0,PASS,2026-12-20,b634588-dirty
slvt-tile,slvt_pct,0.0,32.0,PASS,2026-12-20,b634588-dirty
slvt-tile_b,slvt_pct,0.0,32.0,PASS,2026-12-20,b634588-dirty
slvt-tile_b_status,slvt_pct,0.0,32.0,PASS,2026-12-20,b634588-dirty
spares-tile,spare_heavy_min_pct,2.66,2.5,PASS,2026-12-20,b634588-dirty
spares-tile,spare_min_pct,2.18,2.0,PASS,2026-12-20,b634588-dirty
spares-tile,spare_regions_short,0,0,PASS,2026-12-20,b634588-dirty
spares-tile_b,spare_heavy_min_pct,2.55,2.0,PASS,2026-12-20,b634588-dirty
spares-tile_b,spare_min_pct,2.18,2.0,PASS,2026-12-20,b634588-dirty
spares-tile_b,spare_regions_short,0,0,PASS,2026-12-20,b634588-dirty
spares-tile_b_status,spare_heavy_min_pct,2.55,2.0,PASS,2026-12-20,b634588-dirty
spares-tile_b_status,spare_min_pct,2.18,2.0,PASS,2026-12-20,b634588-dirty
spares-tile_b_status,spare_regions_short,0,0,PASS,2026-12-20,b634588-dirty

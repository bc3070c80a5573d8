check,figure,value,limit,verdict,date,commit
base-layers-cluster-1100-b,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-1100-b,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-1100-b-status,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-1100-b-status,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-b,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-b,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-b-status,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-cluster-b-status,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-1100-b,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-1100-b,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-1100-b-status,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-1100-b-status,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-b,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-b,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-b-status,base_layers_differing,0,0,PASS,2026-12-23,f4e7b06
base-layers-tile-b-status,base_layers_missing,0,0,PASS,2026-12-23,f4e7b06
bench-cluster,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_b,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster_b,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_b,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_b_status,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster_b_status,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_b_status,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-tile,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
bench-tile_b,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile_b,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile_b,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile_b,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile_b,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
bench-tile_b_status,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile_b_status,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile_b_status,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile_b_status,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile_b_status,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_func_fast_ps,6.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_func_slow_ps,20.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_shift_fast_ps,6.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_shift_slow_ps,20.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_func_fast_ps,250.8,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_func_slow_ps,69.6,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_shift_fast_ps,9250.8,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_shift_slow_ps,9069.6,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_func_fast_ps,6.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_func_slow_ps,20.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_shift_fast_ps,6.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_shift_slow_ps,20.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_func_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_func_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_func_fast_ps,250.8,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_func_slow_ps,33.3,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_shift_fast_ps,926.5,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_shift_slow_ps,842.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_func_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_func_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_unannotated_pct,0.000,max 0.1,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_fast_clk_ps,13.0,max 50,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_fast_tmr_clk_ps,0.0,max 500,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_slow_clk_ps,19.8,max 50,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_slow_tmr_clk_ps,0.0,max 500,PASS,2026-12-23,f4e7b06
kept-modules-tile-b,kept_modules_compared,4,at least 1,PASS,2026-12-23,f4e7b06
kept-modules-tile-b,kept_modules_differing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-b,kept_modules_missing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-b-status,kept_modules_compared,5,at least 1,PASS,2026-12-23,f4e7b06
kept-modules-tile-b-status,kept_modules_differing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-b-status,kept_modules_missing,0,0,PASS,2026-12-23,f4e7b06
released-masks-cluster,def_digest_differs,0,0,PASS,2026-12-23,f4e7b06
released-masks-cluster-1100,def_digest_differs,0,0,PASS,2026-12-23,f4e7b06
released-masks-tile,def_digest_differs,0,0,PASS,2026-12-23,f4e7b06
released-masks-tile-1100,def_digest_differs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_b_status,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_b_status,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile_b,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile_b,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile_b_status,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile_b_status,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
scan-cluster,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-cluster,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_b_status,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_b_status,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile_b,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile_b,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile_b_status,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile_b_status,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
slvt-cluster,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-cluster_b_status,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-tile,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-tile_b,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-tile_b_status,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
spares-tile,spare_heavy_min_pct,3.08,2.5,PASS,2026-12-23,f4e7b06
spares-tile,spare_min_pct,2.44,2.0,PASS,2026-12-23,f4e7b06
spares-tile,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06
spares-tile_b,spare_heavy_min_pct,2.79,2.0,PASS,2026-12-23,f4e7b06
spares-tile_b,spare_min_pct,2.44,2.0,PASS,2026-12-23,f4e7b06
spares-tile_b,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06
spares-tile_b_status,spare_heavy_min_pct,2.79,2.0,PASS,2026-12-23,f4e7b06
spares-tile_b_status,spare_min_pct,2.44,2.0,PASS,2026-12-23,f4e7b06
spares-tile_b_status,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06

check,figure,value,limit,verdict,date,commit
bench-cluster_1100,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster_1100,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_1100,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b_status,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b_status,bench_rx_latency_cycles,6,max 10,PASS,2026-12-23,f4e7b06
bench-cluster_1100_b_status,bench_tx_latency_cycles,5,max 10,PASS,2026-12-23,f4e7b06
bench-tile_1100,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile_1100,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile_1100,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
bench-tile_1100_b,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile_1100_b,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile_1100_b,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100_b,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100_b,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
bench-tile_1100_b_status,bench_burst_full_frames,3,min 3,PASS,2026-12-23,f4e7b06
bench-tile_1100_b_status,bench_frame_cycles,66,max 66,PASS,2026-12-23,f4e7b06
bench-tile_1100_b_status,bench_rx_latency_cycles,6,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100_b_status,bench_tx_latency_cycles,5,max 8,PASS,2026-12-23,f4e7b06
bench-tile_1100_b_status,burst_short_margin,0,min 0,PASS,2026-12-23,f4e7b06
credit-loop-tile_1100_b,credit_loop_eco_cell_ps,164.5,100.0,PASS,2026-12-23,f4e7b06
credit-loop-tile_1100_b,credit_loop_ps,164.5,100.0,PASS,2026-12-23,f4e7b06
credit-loop-tile_1100_b_status,credit_loop_ps,192.1,133.0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_func_fast_ps,10.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_func_slow_ps,19.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_shift_fast_ps,10.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_hold_shift_slow_ps,19.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_func_fast_ps,186.8,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_func_slow_ps,55.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_shift_fast_ps,9277.8,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_boundary_setup_shift_slow_ps,9146.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_func_fast_ps,9.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_func_slow_ps,19.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_shift_fast_ps,9.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_shift_slow_ps,19.9,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_func_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_func_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_hold_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_func_fast_ps,186.4,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_func_slow_ps,25.3,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_shift_fast_ps,927.3,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_shift_slow_ps,847.2,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_func_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_func_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_setup_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-23,f4e7b06
flat-timing,flat_unannotated_pct,0.000,max 0.1,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_fast_clk_ps,20.3,max 45.45,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_fast_tmr_clk_ps,0.0,max 500,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_slow_clk_ps,28.1,max 45.45,PASS,2026-12-23,f4e7b06
flat-timing,port_register_spread_func_slow_tmr_clk_ps,0.0,max 500,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b,kept_modules_compared,4,at least 1,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b,kept_modules_differing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b,kept_modules_missing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b-status,kept_modules_compared,5,at least 1,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b-status,kept_modules_differing,0,0,PASS,2026-12-23,f4e7b06
kept-modules-tile-1100-b-status,kept_modules_missing,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100_b,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100_b,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100_b_status,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-cluster_1100_b_status,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100_b,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100_b,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100_b_status,unknown_control_outputs,0,0,PASS,2026-12-23,f4e7b06
reset-tile_1100_b_status,unknown_gated_registers,0,0,PASS,2026-12-23,f4e7b06
scan-cluster,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-cluster,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_1100_b,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_1100_b,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_1100_b_status,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-cluster_1100_b_status,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile_1100_b,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile_1100_b,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
scan-tile_1100_b_status,scan_chains_failing,0,0,PASS,2026-12-23,f4e7b06
scan-tile_1100_b_status,scan_flops_off_chain,0,0,PASS,2026-12-23,f4e7b06
slvt-cluster,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-cluster_1100_b,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-cluster_1100_b_status,slvt_pct,0.0,32.0,PASS,2026-12-23,f4e7b06
slvt-tile,slvt_pct,8.4,32.0,PASS,2026-12-23,f4e7b06
slvt-tile_1100_b,slvt_pct,8.4,32.0,PASS,2026-12-23,f4e7b06
slvt-tile_1100_b_status,slvt_pct,8.4,32.0,PASS,2026-12-23,f4e7b06
spares-tile,spare_heavy_min_pct,2.97,2.5,PASS,2026-12-23,f4e7b06
spares-tile,spare_min_pct,2.26,2.0,PASS,2026-12-23,f4e7b06
spares-tile,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b,spare_heavy_min_pct,2.56,2.0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b,spare_min_pct,2.26,2.0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b_status,spare_heavy_min_pct,2.61,2.0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b_status,spare_min_pct,2.26,2.0,PASS,2026-12-23,f4e7b06
spares-tile_1100_b_status,spare_regions_short,0,0,PASS,2026-12-23,f4e7b06

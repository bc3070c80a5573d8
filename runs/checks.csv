check,figure,value,limit,verdict,date,commit
base-layers-cluster-b,base_layers_differing,0,0,PASS,2026-12-20,ddd7656-dirty
base-layers-cluster-b,base_layers_missing,0,0,PASS,2026-12-20,ddd7656-dirty
base-layers-tile-b,base_layers_differing,0,0,PASS,2026-12-20,ddd7656-dirty
base-layers-tile-b,base_layers_missing,0,0,PASS,2026-12-20,ddd7656-dirty
base-layers-tile-b-status,base_layers_differing,0,0,PASS,2026-12-20,ddd7656-dirty
base-layers-tile-b-status,base_layers_missing,0,0,PASS,2026-12-20,ddd7656-dirty
bench-cluster,bench_frame_cycles,66,max 66,PASS,2026-12-20,1ff8635-dirty
bench-cluster,bench_rx_latency_cycles,6,max 10,PASS,2026-12-20,1ff8635-dirty
bench-cluster,bench_tx_latency_cycles,5,max 10,PASS,2026-12-20,1ff8635-dirty
bench-tile,bench_burst_full_frames,3,min 3,PASS,2026-12-20,1ff8635-dirty
bench-tile,bench_frame_cycles,66,max 66,PASS,2026-12-20,1ff8635-dirty
bench-tile,bench_rx_latency_cycles,6,max 8,PASS,2026-12-20,1ff8635-dirty
bench-tile,bench_tx_latency_cycles,5,max 8,PASS,2026-12-20,1ff8635-dirty
bench-tile,burst_short_margin,0,min 0,PASS,2026-12-20,1ff8635-dirty
flat-timing,flat_boundary_hold_func_fast_ps,11.8,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_hold_func_slow_ps,24.3,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_hold_shift_fast_ps,11.8,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_hold_shift_slow_ps,24.3,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_setup_func_fast_ps,249.6,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_setup_func_slow_ps,56.2,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_setup_shift_fast_ps,9249.6,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_boundary_setup_shift_slow_ps,9056.2,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_func_fast_ps,10.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_func_slow_ps,24.3,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_shift_fast_ps,10.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_shift_slow_ps,24.3,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_tns_func_fast_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_tns_func_slow_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_hold_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_func_fast_ps,240.3,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_func_slow_ps,36.4,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_shift_fast_ps,928.9,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_shift_slow_ps,848.6,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_tns_func_fast_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_tns_func_slow_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_tns_shift_fast_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_setup_tns_shift_slow_ps,0.0,min 0,PASS,2026-12-20,ecfb2ed-dirty
flat-timing,flat_unannotated_pct,0.000,max 0.1,PASS,2026-12-20,ecfb2ed-dirty
reset-cluster,unknown_control_outputs,0,0,PASS,2026-12-20,6146b2a-dirty
reset-cluster,unknown_gated_registers,0,0,PASS,2026-12-20,6146b2a-dirty
reset-tile,unknown_control_outputs,0,0,PASS,2026-12-20,6146b2a-dirty
reset-tile,unknown_gated_registers,0,0,PASS,2026-12-20,6146b2a-dirty
scan-cluster,scan_chains_failing,0,0,PASS,2026-12-20,ecfb2ed-dirty
scan-cluster,scan_flops_off_chain,0,0,PASS,2026-12-20,ecfb2ed-dirty
scan-tile,scan_chains_failing,0,0,PASS,2026-12-20,6146b2a-dirty
scan-tile,scan_flops_off_chain,0,0,PASS,2026-12-20,6146b2a-dirty
slvt-cluster,slvt_pct,0.0,32.0,PASS,2026-12-20,6146b2a-dirty
slvt-tile,slvt_pct,0.0,32.0,PASS,2026-12-20,6146b2a-dirty
spares-tile,spare_heavy_min_pct,2.66,2.5,PASS,2026-12-20,6146b2a-dirty
spares-tile,spare_min_pct,2.18,2.0,PASS,2026-12-20,6146b2a-dirty
spares-tile,spare_regions_short,0,0,PASS,2026-12-20,6146b2a-dirty

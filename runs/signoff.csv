name,figure,value
coorg_aead,bench_colm_cycles_per_block,40
coorg_aead,bench_colm_window_end_ns,19615.1
coorg_aead,bench_colm_window_start_ns,5599.1
coorg_aead,bench_cycles,3002
coorg_aead,bench_lanes,8
coorg_aead,bench_ocb_cycles_per_block,20
coorg_aead,bench_ocb_window_end_ns,20418.1
coorg_aead,bench_ocb_window_start_ns,4066.1
coorg_aead,bench_shift_window_end_ns,44313.4
coorg_aead,bench_shift_window_start_ns,4308.4
coorg_aead,cell_area_um2,1.39504e+06
coorg_aead,colm_lane_cycles_per_block,320
coorg_aead,core_area_um2,3.49225e+06
coorg_aead,die_area_um2,3.57452e+06
coorg_aead,excepted_endpoints,77567
coorg_aead,exceptions,28
coorg_aead,hold_slack_ns,-0.331732
coorg_aead,max_delays_ns,41.9
coorg_aead,ocb_lane_cycles_per_block,160
coorg_aead,period_ns,7.3
coorg_aead,power_mw,117.322
coorg_aead,setup_slack_ns,-1.78865
coorg_aead,synth_cells,56059
coorg_aead,timed_endpoints,71895
coorg_aead,wire_length_um,6.54569e+06

name,figure,value
lsu_slice,bench_encode_cycles,8
lsu_slice,bench_load_hit_cycles,7
lsu_slice,bench_store_rate,1.016
lsu_slice,bench_store_rate_alternate,1.05
lsu_slice,bench_store_rate_new_tiles,0.375
lsu_slice,cell_area_um2,10601.5
lsu_slice,core_area_um2,25242.3
lsu_slice,die_area_um2,25364.5
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,2
lsu_slice,hold_slack_ns,0.011849
lsu_slice,period_ns,0.909
lsu_slice,power_mw,36.4116
lsu_slice,setup_slack_ns,0.000248
lsu_slice,synth_cells,51096
lsu_slice,timed_endpoints,58330
lsu_slice,wire_length_um,643144
lsu_slice_a1,bench_encode_cycles,8
lsu_slice_a1,bench_load_hit_cycles,7
lsu_slice_a1,bench_store_rate,1.016
lsu_slice_a1,bench_store_rate_alternate,1.05
lsu_slice_a1,bench_store_rate_new_tiles,0.375
lsu_slice_a1,cell_area_um2,10475
lsu_slice_a1,core_area_um2,25242.3
lsu_slice_a1,die_area_um2,25364.5
lsu_slice_a1,excepted_endpoints,0
lsu_slice_a1,exceptions,2
lsu_slice_a1,hold_slack_ns,0.006846
lsu_slice_a1,period_ns,0.909
lsu_slice_a1,power_mw,36.5352
lsu_slice_a1,routed_utilization_pct,48.2475
lsu_slice_a1,setup_slack_ns,0.030695
lsu_slice_a1,synth_cells,50664
lsu_slice_a1,timed_endpoints,58330
lsu_slice_a1,wire_length_um,636096
lsu_slice_revb,bench_encode_cycles,8
lsu_slice_revb,bench_load_hit_cycles,7
lsu_slice_revb,bench_store_rate,1.016
lsu_slice_revb,bench_store_rate_alternate,1.05
lsu_slice_revb,bench_store_rate_new_tiles,0.363
lsu_slice_revb,cell_area_um2,10970
lsu_slice_revb,core_area_um2,25242.3
lsu_slice_revb,die_area_um2,25364.5
lsu_slice_revb,excepted_endpoints,0
lsu_slice_revb,exceptions,2
lsu_slice_revb,hold_slack_ns,0.007325
lsu_slice_revb,period_ns,0.909
lsu_slice_revb,power_mw,36.6827
lsu_slice_revb,routed_utilization_pct,50.5273
lsu_slice_revb,setup_slack_ns,0.042496
lsu_slice_revb,synth_cells,54778
lsu_slice_revb,timed_endpoints,59788
lsu_slice_revb,wire_length_um,660537
veldt_lsu,bench_encode_cycles,8
veldt_lsu,bench_load_hit_cycles,7
veldt_lsu,bench_store_rate,1.016
veldt_lsu,bench_store_rate_alternate,1.05
veldt_lsu,bench_store_rate_new_tiles,0.375
veldt_lsu,cell_area_um2,9791.33
veldt_lsu,core_area_um2,84207.5
veldt_lsu,die_area_um2,294094
veldt_lsu,excepted_endpoints,530
veldt_lsu,exceptions,16
veldt_lsu,hold_slack_ns,0.00326
veldt_lsu,max_delays_ns,10.909
veldt_lsu,period_ns,0.909
veldt_lsu,power_mw,296.222
veldt_lsu,setup_slack_ns,0.009766
veldt_lsu,synth_cells,27644
veldt_lsu,timed_endpoints,45392
veldt_lsu,wire_length_um,2.39485e+06
veldt_lsu_a1,bench_encode_cycles,8
veldt_lsu_a1,bench_load_hit_cycles,7
veldt_lsu_a1,bench_store_rate,1.016
veldt_lsu_a1,bench_store_rate_alternate,1.05
veldt_lsu_a1,bench_store_rate_new_tiles,0.375
veldt_lsu_a1,cell_area_um2,9864
veldt_lsu_a1,core_area_um2,84207.5
veldt_lsu_a1,die_area_um2,294094
veldt_lsu_a1,excepted_endpoints,530
veldt_lsu_a1,exceptions,16
veldt_lsu_a1,hold_slack_ns,0.003005
veldt_lsu_a1,max_delays_ns,10.909
veldt_lsu_a1,period_ns,0.909
veldt_lsu_a1,power_mw,297.217
veldt_lsu_a1,setup_slack_ns,0.006167
veldt_lsu_a1,synth_cells,27635
veldt_lsu_a1,timed_endpoints,45392
veldt_lsu_a1,wire_length_um,2.39695e+06
veldt_lsu_revb,bench_encode_cycles,8
veldt_lsu_revb,bench_load_hit_cycles,7
veldt_lsu_revb,bench_store_rate,1.016
veldt_lsu_revb,bench_store_rate_alternate,1.05
veldt_lsu_revb,bench_store_rate_new_tiles,0.363
veldt_lsu_revb,cell_area_um2,10096.8
veldt_lsu_revb,core_area_um2,84207.5
veldt_lsu_revb,die_area_um2,294094
veldt_lsu_revb,excepted_endpoints,530
veldt_lsu_revb,exceptions,16
veldt_lsu_revb,hold_slack_ns,0.003135
veldt_lsu_revb,max_delays_ns,10.909
veldt_lsu_revb,period_ns,0.909
veldt_lsu_revb,power_mw,298.442
veldt_lsu_revb,setup_slack_ns,0.013345
veldt_lsu_revb,synth_cells,27635
veldt_lsu_revb,timed_endpoints,45392
veldt_lsu_revb,wire_length_um,2.40114e+06

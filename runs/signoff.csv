name,figure,value
rtd_slice,bench_latency_cycles,11
rtd_slice,bench_latency_spread_cycles,0
rtd_slice,bench_updates_per_cycle,0.5
rtd_slice,cell_area_um2,3513.68
rtd_slice,core_area_um2,24405.6
rtd_slice,die_area_um2,24405.6
rtd_slice,excepted_endpoints,0
rtd_slice,exceptions,2
rtd_slice,hold_slack_ns,0.010253
rtd_slice,period_ns,0.941
rtd_slice,power_mw,55.4801
rtd_slice,setup_slack_ns,0.086317
rtd_slice,synth_cells,21708
rtd_slice,timed_endpoints,19700
rtd_slice,wire_length_um,225276
rtd_slice_spares,bench_latency_cycles,11
rtd_slice_spares,bench_latency_spread_cycles,0
rtd_slice_spares,bench_updates_per_cycle,0.5
rtd_slice_spares,cell_area_um2,3644.59
rtd_slice_spares,core_area_um2,24405.6
rtd_slice_spares,die_area_um2,24405.6
rtd_slice_spares,excepted_endpoints,0
rtd_slice_spares,exceptions,2
rtd_slice_spares,hold_slack_ns,0.010036
rtd_slice_spares,period_ns,0.941
rtd_slice_spares,power_mw,54.4158
rtd_slice_spares,setup_slack_ns,0.089614
rtd_slice_spares,synth_cells,24041
rtd_slice_spares,timed_endpoints,19754
rtd_slice_spares,wire_length_um,229997
rtd_top,bench_latency_cycles,11
rtd_top,bench_latency_spread_cycles,0
rtd_top,bench_updates_per_cycle,0.5
rtd_top,cell_area_um2,11632
rtd_top,core_area_um2,265833
rtd_top,die_area_um2,265833
rtd_top,excepted_endpoints,320
rtd_top,exceptions,24
rtd_top,hold_slack_ns,0.000132
rtd_top,max_delays_ns,12.941
rtd_top,period_ns,0.941
rtd_top,power_mw,479.701
rtd_top,setup_slack_ns,0.01941
rtd_top,synth_cells,36224
rtd_top,timed_endpoints,82170
rtd_top,wire_length_um,1.15316e+06
rtd_top_eco,bench_latency_cycles,11
rtd_top_eco,bench_latency_spread_cycles,0
rtd_top_eco,bench_updates_per_cycle,0.5
rtd_top_eco,cell_area_um2,11655.2
rtd_top_eco,core_area_um2,265833
rtd_top_eco,die_area_um2,265833
rtd_top_eco,excepted_endpoints,320
rtd_top_eco,exceptions,24
rtd_top_eco,hold_slack_ns,0.003793
rtd_top_eco,max_delays_ns,12.941
rtd_top_eco,period_ns,0.941
rtd_top_eco,power_mw,479.774
rtd_top_eco,setup_slack_ns,0.018108
rtd_top_eco,synth_cells,36423
rtd_top_eco,timed_endpoints,82170
rtd_top_eco,wire_length_um,1.16274e+06
rtd_top_spares,bench_latency_cycles,11
rtd_top_spares,bench_latency_spread_cycles,0
rtd_top_spares,bench_updates_per_cycle,0.5
rtd_top_spares,cell_area_um2,12312.7
rtd_top_spares,core_area_um2,265833
rtd_top_spares,die_area_um2,265833
rtd_top_spares,excepted_endpoints,316
rtd_top_spares,exceptions,24
rtd_top_spares,hold_slack_ns,0.002223
rtd_top_spares,max_delays_ns,12.941
rtd_top_spares,period_ns,0.941
rtd_top_spares,power_mw,474.572
rtd_top_spares,setup_slack_ns,0.000862
rtd_top_spares,synth_cells,38067
rtd_top_spares,timed_endpoints,84314
rtd_top_spares,wire_length_um,1.19435e+06

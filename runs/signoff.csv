name,figure,value
osu_slice,bench_flit_latency_cycles,27
osu_slice,bench_steady_end_ns,2429.9
osu_slice,bench_steady_start_ns,989.1
osu_slice,bench_throughput_pct,100
osu_slice,cell_area_um2,5519.07
osu_slice,core_area_um2,14900.3
osu_slice,die_area_um2,15973.6
osu_slice,excepted_endpoints,0
osu_slice,exceptions,2
osu_slice,hold_slack_ns,0.007909
osu_slice,period_ns,0.9375
osu_slice,power_mw,31.9505
osu_slice,setup_slack_ns,0.003358
osu_slice,synth_cells,40619
osu_slice,timed_endpoints,14851
osu_slice,wire_length_um,190077
osu_top,bench_flit_latency_cycles,27
osu_top,bench_steady_end_ns,2429.9
osu_top,bench_steady_start_ns,989.1
osu_top,bench_throughput_pct,100
osu_top,cell_area_um2,9260.66
osu_top,core_area_um2,209334
osu_top,die_area_um2,209334
osu_top,excepted_endpoints,1560
osu_top,exceptions,14
osu_top,hold_slack_ns,0.001979
osu_top,max_delays_ns,0.9375
osu_top,period_ns,0.9375
osu_top,power_mw,283.45
osu_top,setup_slack_ns,0.007587
osu_top,synth_cells,37784
osu_top,timed_endpoints,60651
osu_top,wire_length_um,784855

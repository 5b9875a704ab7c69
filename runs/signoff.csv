name,figure,value
osu_slice,bench_flit_latency_cycles,26
osu_slice,bench_steady_end_ns,2429
osu_slice,bench_steady_start_ns,988.2
osu_slice,bench_throughput_pct,100
osu_slice,cell_area_um2,5838.81
osu_slice,core_area_um2,14900.3
osu_slice,die_area_um2,15973.6
osu_slice,excepted_endpoints,0
osu_slice,exceptions,2
osu_slice,hold_slack_ns,0.005604
osu_slice,period_ns,0.9375
osu_slice,power_mw,33.7641
osu_slice,setup_slack_ns,0.002124
osu_slice,synth_cells,40619
osu_slice,timed_endpoints,14822
osu_slice,wire_length_um,201523

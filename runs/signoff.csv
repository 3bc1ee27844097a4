name,figure,value
ciu_slice,bench_cpl_accept_pct,100
ciu_slice,bench_cycles,8674
ciu_slice,bench_egr_chunk_pct,100
ciu_slice,bench_iss_accept_pct,100
ciu_slice,bench_latency_cycles,10
ciu_slice,cell_area_um2,6845.08
ciu_slice,core_area_um2,23801.7
ciu_slice,die_area_um2,24136.1
ciu_slice,excepted_endpoints,1260
ciu_slice,exceptions,8
ciu_slice,hold_slack_ns,0.003616
ciu_slice,max_delays_ns,11.176
ciu_slice,period_ns,1.176
ciu_slice,power_mw,46.3534
ciu_slice,setup_slack_ns,-0.073189
ciu_slice,synth_cells,40009
ciu_slice,timed_endpoints,31036
ciu_slice,wire_length_um,420882
ciu_top,bench_cpl_accept_pct,100
ciu_top,bench_cycles,8674
ciu_top,bench_egr_chunk_pct,100
ciu_top,bench_iss_accept_pct,100
ciu_top,bench_latency_cycles,10
ciu_top,cell_area_um2,7021.25
ciu_top,core_area_um2,573238
ciu_top,die_area_um2,576537
ciu_top,excepted_endpoints,428
ciu_top,exceptions,14
ciu_top,hold_slack_ns,-0.093197
ciu_top,max_delays_ns,16.176
ciu_top,period_ns,1.176
ciu_top,setup_slack_ns,-0.117134
ciu_top,synth_cells,25255
ciu_top,timed_endpoints,47756
ciu_top,wire_length_um,1.49762e+06

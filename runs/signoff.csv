name,figure,value
dmas_slice,bench_cycles_per_8_pixels,73.24
dmas_slice,bench_max_latency_cycles,17
dmas_slice,cell_area_um2,8745.89
dmas_slice,core_area_um2,36431
dmas_slice,die_area_um2,37276.9
dmas_slice,excepted_endpoints,474
dmas_slice,exceptions,22
dmas_slice,hold_slack_ns,0.003638
dmas_slice,max_delays_ns,14.274
dmas_slice,period_ns,0.941
dmas_slice,power_mw,79.4765
dmas_slice,setup_slack_ns,0.012958
dmas_slice,synth_cells,54003
dmas_slice,timed_endpoints,35936
dmas_slice,wire_length_um,473165

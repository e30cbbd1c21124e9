name,figure,value
dmas_slice,bench_cycles_per_8_pixels,73.24
dmas_slice,bench_max_latency_cycles,17
dmas_slice,cell_area_um2,8781.29
dmas_slice,core_area_um2,36431
dmas_slice,die_area_um2,37276.9
dmas_slice,excepted_endpoints,474
dmas_slice,exceptions,22
dmas_slice,hold_slack_ns,0.001248
dmas_slice,max_delays_ns,14.274
dmas_slice,period_ns,0.941
dmas_slice,power_mw,79.2928
dmas_slice,setup_slack_ns,0.024938
dmas_slice,synth_cells,54623
dmas_slice,timed_endpoints,35964
dmas_slice,wire_length_um,463802
dmas_slice_1g2,bench_cycles_per_8_pixels,73.24
dmas_slice_1g2,bench_max_latency_cycles,17
dmas_slice_1g2,cell_area_um2,8908.99
dmas_slice_1g2,core_area_um2,36431
dmas_slice_1g2,die_area_um2,37276.9
dmas_slice_1g2,excepted_endpoints,474
dmas_slice_1g2,exceptions,22
dmas_slice_1g2,hold_slack_ns,0.005398
dmas_slice_1g2,max_delays_ns,14.166
dmas_slice_1g2,period_ns,0.833
dmas_slice_1g2,power_mw,90.3798
dmas_slice_1g2,setup_slack_ns,0.003265
dmas_slice_1g2,synth_cells,55074
dmas_slice_1g2,timed_endpoints,36156
dmas_slice_1g2,wire_length_um,467582

name,figure,value
fme_tile,bench_idle_end_ns,34312.8
fme_tile,bench_idle_start_ns,32311.8
fme_tile,bench_load_end_ns,32125.1
fme_tile,bench_load_start_ns,601.301
fme_tile,bench_m2l_cycles_per_batch,125
fme_tile,cell_area_um2,2291.31
fme_tile,core_area_um2,3163.51
fme_tile,die_area_um2,3412.07
fme_tile,excepted_endpoints,0
fme_tile,exceptions,2
fme_tile,hold_slack_ns,0.007228
fme_tile,period_ns,0.666667
fme_tile,power_mw,10.9576
fme_tile,setup_slack_ns,0.030597
fme_tile,synth_cells,10354
fme_tile,timed_endpoints,11628
fme_tile,wire_length_um,58873.3

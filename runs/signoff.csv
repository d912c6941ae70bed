name,figure,value
fme_engine,bench_idle_end_ns,32142.2
fme_engine,bench_idle_start_ns,30267.2
fme_engine,bench_load_end_ns,30102.2
fme_engine,bench_load_start_ns,563.437
fme_engine,bench_m2l_cycles_per_batch,125
fme_engine,cell_area_um2,17441.5
fme_engine,core_area_um2,111730
fme_engine,die_area_um2,112446
fme_engine,excepted_endpoints,32
fme_engine,exceptions,4
fme_engine,hold_slack_ns,0.005536
fme_engine,period_ns,0.625
fme_engine,power_mw,246.648
fme_engine,setup_slack_ns,0.013733
fme_engine,synth_cells,82110
fme_engine,timed_endpoints,108936
fme_engine,wire_length_um,1.49465e+06
fme_engine_eco1,bench_idle_end_ns,34312.8
fme_engine_eco1,bench_idle_start_ns,32311.8
fme_engine_eco1,bench_load_end_ns,32125.1
fme_engine_eco1,bench_load_start_ns,601.301
fme_engine_eco1,bench_m2l_cycles_per_batch,125
fme_engine_eco1,cell_area_um2,13154
fme_engine_eco1,core_area_um2,111730
fme_engine_eco1,die_area_um2,112446
fme_engine_eco1,excepted_endpoints,16
fme_engine_eco1,exceptions,3
fme_engine_eco1,hold_slack_ns,0.005576
fme_engine_eco1,period_ns,0.66665
fme_engine_eco1,power_mw,225.647
fme_engine_eco1,setup_slack_ns,0.013525
fme_engine_eco1,synth_cells,59253
fme_engine_eco1,timed_endpoints,95160
fme_engine_eco1,wire_length_um,1.16997e+06
fme_tile,bench_idle_end_ns,32142.2
fme_tile,bench_idle_start_ns,30267.2
fme_tile,bench_load_end_ns,30102.2
fme_tile,bench_load_start_ns,563.437
fme_tile,bench_m2l_cycles_per_batch,125
fme_tile,cell_area_um2,2233.63
fme_tile,core_area_um2,3163.51
fme_tile,die_area_um2,3412.07
fme_tile,excepted_endpoints,0
fme_tile,exceptions,2
fme_tile,hold_slack_ns,0.008071
fme_tile,period_ns,0.625
fme_tile,power_mw,12.0066
fme_tile,setup_slack_ns,0.02155
fme_tile,synth_cells,10619
fme_tile,timed_endpoints,11628
fme_tile,wire_length_um,60753.1

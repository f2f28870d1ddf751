name,figure,value
clu_top,bench_event_interval_cycles,478
clu_top,bench_latency_cycles,342
clu_top,cell_area_um2,7709.67
clu_top,core_area_um2,192820
clu_top,die_area_um2,193279
clu_top,excepted_endpoints,444
clu_top,exceptions,14
clu_top,hold_slack_ns,0.007295
clu_top,max_delays_ns,10.941
clu_top,period_ns,0.941
clu_top,power_mw,147.977
clu_top,setup_slack_ns,0.019669
clu_top,synth_cells,38114
clu_top,timed_endpoints,60825
clu_top,wire_length_um,450352
clu_wedge,bench_event_interval_cycles,478
clu_wedge,bench_latency_cycles,342
clu_wedge,cell_area_um2,5480.1
clu_wedge,core_area_um2,16535.8
clu_wedge,die_area_um2,16889.5
clu_wedge,excepted_endpoints,4
clu_wedge,exceptions,3
clu_wedge,hold_slack_ns,0.006277
clu_wedge,period_ns,0.941
clu_wedge,power_mw,70.4254
clu_wedge,setup_slack_ns,0.013885
clu_wedge,synth_cells,37425
clu_wedge,timed_endpoints,25310
clu_wedge,wire_length_um,221219

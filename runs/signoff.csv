name,figure,value
clu_top,bench_event_interval_cycles,478
clu_top,bench_latency_cycles,342
clu_top,cell_area_um2,7702.31
clu_top,core_area_um2,192820
clu_top,die_area_um2,193279
clu_top,excepted_endpoints,444
clu_top,exceptions,14
clu_top,hold_slack_ns,0.006388
clu_top,max_delays_ns,10.941
clu_top,period_ns,0.941
clu_top,power_mw,146.888
clu_top,setup_slack_ns,0.005224
clu_top,synth_cells,38114
clu_top,timed_endpoints,60825
clu_top,wire_length_um,438947
clu_wedge,bench_event_interval_cycles,478
clu_wedge,bench_latency_cycles,342
clu_wedge,cell_area_um2,5867.53
clu_wedge,core_area_um2,16535.8
clu_wedge,die_area_um2,16889.5
clu_wedge,excepted_endpoints,4
clu_wedge,exceptions,3
clu_wedge,hold_slack_ns,0.007096
clu_wedge,period_ns,0.941
clu_wedge,power_mw,70.7392
clu_wedge,setup_slack_ns,0.014873
clu_wedge,synth_cells,37425
clu_wedge,timed_endpoints,25310
clu_wedge,wire_length_um,221954

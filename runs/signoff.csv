name,figure,value
hondo_pd,bench_cycles,9868
hondo_pd,bench_latency_cycles,7
hondo_pd,bench_prims_per_kcycle,2000
hondo_pd,cell_area_um2,8862.98
hondo_pd,core_area_um2,21201.7
hondo_pd,die_area_um2,22505.7
hondo_pd,excepted_endpoints,268
hondo_pd,exceptions,12
hondo_pd,hold_slack_ns,0.005577
hondo_pd,max_delays_ns,1
hondo_pd,period_ns,1.149
hondo_pd,power_mw,71.9778
hondo_pd,setup_slack_ns,0.015846
hondo_pd,synth_cells,48369
hondo_pd,timed_endpoints,51194
hondo_pd,wire_length_um,565149
hondo_pd_900,bench_cycles,9868
hondo_pd_900,bench_latency_cycles,7
hondo_pd_900,bench_prims_per_kcycle,2000
hondo_pd_900,cell_area_um2,8862.98
hondo_pd_900,core_area_um2,21201.7
hondo_pd_900,die_area_um2,22505.7
hondo_pd_900,excepted_endpoints,268
hondo_pd_900,exceptions,12
hondo_pd_900,hold_slack_ns,0.005577
hondo_pd_900,max_delays_ns,1
hondo_pd_900,period_ns,1.111
hondo_pd_900,power_mw,72.813
hondo_pd_900,setup_slack_ns,0.006071
hondo_pd_900,synth_cells,48369
hondo_pd_900,timed_endpoints,51194
hondo_pd_900,wire_length_um,565149

name,figure,value
emap_bank,bench_idle_end_ns,55196
emap_bank,bench_idle_start_ns,44288
emap_bank,bench_load_end_ns,39990
emap_bank,bench_load_start_ns,2175
emap_bank,bench_lookup_latency_cycles,8
emap_bank,bench_spread_accept_pct,100
emap_bank,cell_area_um2,3.7362e+05
emap_bank,core_area_um2,9.675e+05
emap_bank,die_area_um2,9.8341e+05
emap_bank,excepted_endpoints,3632
emap_bank,exceptions,12
emap_bank,hold_slack_ns,0.10734
emap_bank,max_delays_ns,3.6364
emap_bank,period_ns,7.2727
emap_bank,power_mw,22.253
emap_bank,setup_slack_ns,0.59317
emap_bank,synth_cells,16470
emap_bank,timed_endpoints,33693
emap_bank,wire_length_um,1.2478e+06
emap_top,bench_idle_end_ns,55196
emap_top,bench_idle_start_ns,44288
emap_top,bench_load_end_ns,39990
emap_top,bench_load_start_ns,2175
emap_top,bench_lookup_latency_cycles,8
emap_top,bench_spread_accept_pct,100
emap_top,cell_area_um2,4.2385e+05
emap_top,core_area_um2,5.1078e+06
emap_top,die_area_um2,5.1541e+06
emap_top,excepted_endpoints,9668
emap_top,exceptions,23
emap_top,hold_slack_ns,0.10366
emap_top,max_delays_ns,10.909
emap_top,period_ns,7.2727
emap_top,power_mw,119.14
emap_top,setup_slack_ns,0.39739
emap_top,synth_cells,17167
emap_top,timed_endpoints,48891
emap_top,wire_length_um,2.1448e+06

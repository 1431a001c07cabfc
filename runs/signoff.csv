name,figure,value
emap_bank,bench_idle_end_ns,55196
emap_bank,bench_idle_start_ns,44288
emap_bank,bench_load_end_ns,39990
emap_bank,bench_load_start_ns,2175
emap_bank,bench_lookup_latency_cycles,8
emap_bank,bench_spread_accept_pct,100
emap_bank,cell_area_um2,381565
emap_bank,core_area_um2,967496
emap_bank,die_area_um2,983412
emap_bank,excepted_endpoints,3680
emap_bank,exceptions,12
emap_bank,hold_slack_ns,0.06653
emap_bank,max_delays_ns,3.63635
emap_bank,period_ns,7.2727
emap_bank,power_mw,8.42741
emap_bank,setup_slack_ns,0.398793
emap_bank,synth_cells,16342
emap_bank,timed_endpoints,33407
emap_bank,wire_length_um,1.38367e+06
emap_bank_eco,bench_idle_end_ns,55196
emap_bank_eco,bench_idle_start_ns,44288
emap_bank_eco,bench_load_end_ns,39990
emap_bank_eco,bench_load_start_ns,2175
emap_bank_eco,bench_lookup_latency_cycles,8
emap_bank_eco,bench_spread_accept_pct,100
emap_bank_eco,cell_area_um2,382278
emap_bank_eco,core_area_um2,967496
emap_bank_eco,die_area_um2,983412
emap_bank_eco,excepted_endpoints,3680
emap_bank_eco,exceptions,12
emap_bank_eco,hold_slack_ns,0.066491
emap_bank_eco,max_delays_ns,3.63635
emap_bank_eco,period_ns,7.2727
emap_bank_eco,power_mw,8.43546
emap_bank_eco,setup_slack_ns,0.377147
emap_bank_eco,synth_cells,16241
emap_bank_eco,timed_endpoints,33407
emap_bank_eco,wire_length_um,1.38803e+06
emap_top,bench_idle_end_ns,55196
emap_top,bench_idle_start_ns,44288
emap_top,bench_load_end_ns,39990
emap_top,bench_load_start_ns,2175
emap_top,bench_lookup_latency_cycles,8
emap_top,bench_spread_accept_pct,100
emap_top,cell_area_um2,445522
emap_top,core_area_um2,5.11893e+06
emap_top,die_area_um2,5.16531e+06
emap_top,excepted_endpoints,9770
emap_top,exceptions,23
emap_top,hold_slack_ns,0.106541
emap_top,max_delays_ns,10.9091
emap_top,period_ns,7.2727
emap_top,power_mw,47.9508
emap_top,setup_slack_ns,0.279538
emap_top,synth_cells,17550
emap_top,timed_endpoints,49146
emap_top,wire_length_um,2.25847e+06
emap_top_eco,bench_idle_end_ns,55196
emap_top_eco,bench_idle_start_ns,44288
emap_top_eco,bench_load_end_ns,39990
emap_top_eco,bench_load_start_ns,2175
emap_top_eco,bench_lookup_latency_cycles,8
emap_top_eco,bench_spread_accept_pct,100
emap_top_eco,cell_area_um2,445533
emap_top_eco,core_area_um2,5.11893e+06
emap_top_eco,die_area_um2,5.16531e+06
emap_top_eco,excepted_endpoints,9770
emap_top_eco,exceptions,23
emap_top_eco,hold_slack_ns,0.106541
emap_top_eco,max_delays_ns,10.9091
emap_top_eco,period_ns,7.2727
emap_top_eco,power_mw,47.9831
emap_top_eco,setup_slack_ns,0.279424
emap_top_eco,synth_cells,17559
emap_top_eco,timed_endpoints,49146
emap_top_eco,wire_length_um,2.25891e+06
emap_top_rev3,bench_idle_end_ns,55196
emap_top_rev3,bench_idle_start_ns,44288
emap_top_rev3,bench_load_end_ns,39990
emap_top_rev3,bench_load_start_ns,2175
emap_top_rev3,bench_lookup_latency_cycles,8
emap_top_rev3,bench_spread_accept_pct,100
emap_top_rev3,cell_area_um2,436481
emap_top_rev3,core_area_um2,5.11893e+06
emap_top_rev3,die_area_um2,5.16531e+06
emap_top_rev3,excepted_endpoints,10066
emap_top_rev3,exceptions,23
emap_top_rev3,hold_slack_ns,0.079682
emap_top_rev3,max_delays_ns,10.9091
emap_top_rev3,period_ns,7.2727
emap_top_rev3,power_mw,47.4296
emap_top_rev3,setup_slack_ns,0.351907
emap_top_rev3,synth_cells,17601
emap_top_rev3,timed_endpoints,49396
emap_top_rev3,wire_length_um,2.32156e+06
emap_top_rev4,bench_idle_end_ns,55196
emap_top_rev4,bench_idle_start_ns,44288
emap_top_rev4,bench_load_end_ns,39990
emap_top_rev4,bench_load_start_ns,2175
emap_top_rev4,bench_lookup_latency_cycles,8
emap_top_rev4,bench_spread_accept_pct,100
emap_top_rev4,cell_area_um2,440850
emap_top_rev4,core_area_um2,5.11893e+06
emap_top_rev4,die_area_um2,5.16531e+06
emap_top_rev4,excepted_endpoints,10034
emap_top_rev4,exceptions,23
emap_top_rev4,hold_slack_ns,0.102817
emap_top_rev4,max_delays_ns,10.9091
emap_top_rev4,period_ns,7.2727
emap_top_rev4,power_mw,47.6384
emap_top_rev4,setup_slack_ns,0.298042
emap_top_rev4,synth_cells,17612
emap_top_rev4,timed_endpoints,49376
emap_top_rev4,wire_length_um,2.33772e+06
emap_top_rev5,bench_idle_end_ns,55196
emap_top_rev5,bench_idle_start_ns,44288
emap_top_rev5,bench_load_end_ns,39990
emap_top_rev5,bench_load_start_ns,2175
emap_top_rev5,bench_lookup_latency_cycles,8
emap_top_rev5,bench_spread_accept_pct,100
emap_top_rev5,cell_area_um2,440268
emap_top_rev5,core_area_um2,5.11893e+06
emap_top_rev5,die_area_um2,5.16531e+06
emap_top_rev5,excepted_endpoints,10032
emap_top_rev5,exceptions,23
emap_top_rev5,hold_slack_ns,0.083282
emap_top_rev5,max_delays_ns,10.9091
emap_top_rev5,period_ns,7.2727
emap_top_rev5,power_mw,47.8652
emap_top_rev5,setup_slack_ns,0.482823
emap_top_rev5,synth_cells,17527
emap_top_rev5,timed_endpoints,49376
emap_top_rev5,wire_length_um,2.19599e+06

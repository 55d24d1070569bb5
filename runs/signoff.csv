name,figure,value
cranefly_ptw,bench_cycles,22802
cranefly_ptw,bench_hit_latency_cycles,8
cranefly_ptw,bench_hit_translations_per_cycle,3.9688
cranefly_ptw,bench_sustained_end_ns,25222.9
cranefly_ptw,bench_sustained_start_ns,2982.9
cranefly_ptw,cell_area_um2,11947.6
cranefly_ptw,core_area_um2,78300.9
cranefly_ptw,die_area_um2,151452
cranefly_ptw,excepted_endpoints,1544
cranefly_ptw,exceptions,9
cranefly_ptw,hold_slack_ns,0.011285
cranefly_ptw,max_delays_ns,1.666
cranefly_ptw,period_ns,1.111
cranefly_ptw,power_mw,121.907
cranefly_ptw,setup_slack_ns,0.046188
cranefly_ptw,synth_cells,43555
cranefly_ptw,timed_endpoints,85831
cranefly_ptw,wire_length_um,833031
cranefly_ptw_eco1,bench_cycles,22802
cranefly_ptw_eco1,bench_hit_latency_cycles,8
cranefly_ptw_eco1,bench_hit_translations_per_cycle,3.9688
cranefly_ptw_eco1,bench_sustained_end_ns,25222.9
cranefly_ptw_eco1,bench_sustained_start_ns,2982.9
cranefly_ptw_eco1,cell_area_um2,11983
cranefly_ptw_eco1,core_area_um2,78300.9
cranefly_ptw_eco1,die_area_um2,151452
cranefly_ptw_eco1,excepted_endpoints,1544
cranefly_ptw_eco1,exceptions,9
cranefly_ptw_eco1,hold_slack_ns,0.011285
cranefly_ptw_eco1,max_delays_ns,1.666
cranefly_ptw_eco1,period_ns,1.111
cranefly_ptw_eco1,power_mw,121.91
cranefly_ptw_eco1,setup_slack_ns,0.047994
cranefly_ptw_eco1,synth_cells,44776
cranefly_ptw_eco1,timed_endpoints,85831
cranefly_ptw_eco1,wire_length_um,840848
ptw_slice,bench_cycles,22802
ptw_slice,bench_hit_latency_cycles,8
ptw_slice,bench_hit_translations_per_cycle,3.9688
ptw_slice,bench_sustained_end_ns,25222.9
ptw_slice,bench_sustained_start_ns,2982.9
ptw_slice,cell_area_um2,2315.58
ptw_slice,core_area_um2,14493.7
ptw_slice,die_area_um2,15580.3
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,1
ptw_slice,hold_slack_ns,0.012903
ptw_slice,period_ns,1.111
ptw_slice,power_mw,24.6137
ptw_slice,setup_slack_ns,0.074371
ptw_slice,synth_cells,11419
ptw_slice,timed_endpoints,14936
ptw_slice,wire_length_um,143686

name,figure,value
cranefly_ptw,bench_cycles,22860
cranefly_ptw,bench_hit_latency_cycles,8
cranefly_ptw,bench_hit_translations_per_cycle,3.9688
cranefly_ptw,bench_sustained_end_ns,25288.5
cranefly_ptw,bench_sustained_start_ns,3048.5
cranefly_ptw,cell_area_um2,12104.2
cranefly_ptw,core_area_um2,78300.9
cranefly_ptw,die_area_um2,151452
cranefly_ptw,excepted_endpoints,1544
cranefly_ptw,exceptions,9
cranefly_ptw,hold_slack_ns,0.01134
cranefly_ptw,max_delays_ns,1.666
cranefly_ptw,period_ns,1.111
cranefly_ptw,power_mw,121.619
cranefly_ptw,setup_slack_ns,0.053755
cranefly_ptw,synth_cells,46814
cranefly_ptw,timed_endpoints,85979
cranefly_ptw,wire_length_um,834151
cranefly_ptw_eco1,bench_cycles,22860
cranefly_ptw_eco1,bench_hit_latency_cycles,8
cranefly_ptw_eco1,bench_hit_translations_per_cycle,3.9688
cranefly_ptw_eco1,bench_sustained_end_ns,25288.5
cranefly_ptw_eco1,bench_sustained_start_ns,3048.5
cranefly_ptw_eco1,cell_area_um2,12143.5
cranefly_ptw_eco1,core_area_um2,78300.9
cranefly_ptw_eco1,die_area_um2,151452
cranefly_ptw_eco1,excepted_endpoints,1544
cranefly_ptw_eco1,exceptions,9
cranefly_ptw_eco1,hold_slack_ns,0.01134
cranefly_ptw_eco1,max_delays_ns,1.666
cranefly_ptw_eco1,period_ns,1.111
cranefly_ptw_eco1,power_mw,121.622
cranefly_ptw_eco1,setup_slack_ns,0.053611
cranefly_ptw_eco1,synth_cells,45318
cranefly_ptw_eco1,timed_endpoints,85979
cranefly_ptw_eco1,wire_length_um,842419
ptw_slice,bench_cycles,22860
ptw_slice,bench_hit_latency_cycles,8
ptw_slice,bench_hit_translations_per_cycle,3.9688
ptw_slice,bench_sustained_end_ns,25288.5
ptw_slice,bench_sustained_start_ns,3048.5
ptw_slice,cell_area_um2,2348.94
ptw_slice,core_area_um2,14493.7
ptw_slice,die_area_um2,15580.3
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,1
ptw_slice,hold_slack_ns,0.013537
ptw_slice,period_ns,1.111
ptw_slice,power_mw,24.5664
ptw_slice,setup_slack_ns,0.07356
ptw_slice,synth_cells,11590
ptw_slice,timed_endpoints,14936
ptw_slice,wire_length_um,148107

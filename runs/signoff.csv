name,figure,value
ptw_slice,bench_cycles,22802
ptw_slice,bench_hit_latency_cycles,8
ptw_slice,bench_hit_translations_per_cycle,3.9688
ptw_slice,bench_sustained_end_ns,25222.9
ptw_slice,bench_sustained_start_ns,2982.9
ptw_slice,cell_area_um2,2388.26
ptw_slice,core_area_um2,14493.7
ptw_slice,die_area_um2,15580.3
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,1
ptw_slice,hold_slack_ns,0.010508
ptw_slice,period_ns,1.111
ptw_slice,power_mw,24.5796
ptw_slice,setup_slack_ns,0.057599
ptw_slice,synth_cells,11383
ptw_slice,timed_endpoints,14936
ptw_slice,wire_length_um,139808

name,figure,value
lsc,bench_fault_latency_cycles,8
lsc,bench_pairs_per_kcycle,1000
lsc,cell_area_um2,592792
lsc,core_area_um2,3.4268e+06
lsc,die_area_um2,3.50847e+06
lsc,excepted_endpoints,9682
lsc,exceptions,7
lsc,hold_slack_ns,0.051232
lsc,max_delays_ns,7.3
lsc,period_ns,7.3
lsc,power_mw,70.5406
lsc,setup_slack_ns,0.29174
lsc,synth_cells,22270
lsc,timed_endpoints,29317
lsc,wire_length_um,3.40516e+06
lsc_eco,bench_fault_latency_cycles,8
lsc_eco,bench_pairs_per_kcycle,1000
lsc_eco,cell_area_um2,593046
lsc_eco,core_area_um2,3.4268e+06
lsc_eco,die_area_um2,3.50847e+06
lsc_eco,eco_changed_cells_pct,0.46129
lsc_eco,excepted_endpoints,9682
lsc_eco,exceptions,7
lsc_eco,hold_slack_ns,0.051755
lsc_eco,max_delays_ns,7.3
lsc_eco,period_ns,7.3
lsc_eco,power_mw,70.7001
lsc_eco,setup_slack_ns,0.226432
lsc_eco,synth_cells,22270
lsc_eco,timed_endpoints,29317
lsc_eco,wire_length_um,3.44296e+06

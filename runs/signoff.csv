name,figure,value
lsc,bench_fault_latency_cycles,8
lsc,bench_pairs_per_kcycle,1000
lsc,cell_area_um2,609608
lsc,core_area_um2,3.4268e+06
lsc,die_area_um2,3.50847e+06
lsc,excepted_endpoints,9788
lsc,exceptions,7
lsc,hold_slack_ns,0.029014
lsc,max_delays_ns,7.3
lsc,period_ns,7.3
lsc,power_mw,70.9311
lsc,setup_slack_ns,0.643906
lsc,synth_cells,22270
lsc,timed_endpoints,29520
lsc,wire_length_um,3.41302e+06
lsc_eco,bench_fault_latency_cycles,8
lsc_eco,bench_pairs_per_kcycle,1000
lsc_eco,cell_area_um2,609836
lsc_eco,core_area_um2,3.4268e+06
lsc_eco,die_area_um2,3.50847e+06
lsc_eco,eco_changed_cells_pct,0.422953
lsc_eco,excepted_endpoints,9788
lsc_eco,exceptions,7
lsc_eco,hold_slack_ns,0.029521
lsc_eco,max_delays_ns,7.3
lsc_eco,period_ns,7.3
lsc_eco,power_mw,71.0706
lsc_eco,setup_slack_ns,0.644604
lsc_eco,synth_cells,22270
lsc_eco,timed_endpoints,29520
lsc_eco,wire_length_um,3.45133e+06
lsc_metal,bench_fault_latency_cycles,8
lsc_metal,bench_pairs_per_kcycle,1000
lsc_metal,cell_area_um2,599106
lsc_metal,core_area_um2,3.4268e+06
lsc_metal,die_area_um2,3.50847e+06
lsc_metal,excepted_endpoints,9788
lsc_metal,exceptions,7
lsc_metal,hold_slack_ns,0.02873
lsc_metal,max_delays_ns,7.3
lsc_metal,period_ns,7.3
lsc_metal,power_mw,70.8382
lsc_metal,setup_slack_ns,0.5109
lsc_metal,synth_cells,22519
lsc_metal,timed_endpoints,29523
lsc_metal,wire_length_um,3.40596e+06

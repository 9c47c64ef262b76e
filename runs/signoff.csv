name,figure,value
lsc,bench_fault_latency_cycles,8
lsc,bench_pairs_per_kcycle,1000
lsc,cell_area_um2,609484
lsc,core_area_um2,3.4268e+06
lsc,die_area_um2,3.50847e+06
lsc,excepted_endpoints,9790
lsc,exceptions,7
lsc,hold_slack_ns,0.019946
lsc,max_delays_ns,7.3
lsc,period_ns,7.3
lsc,power_mw,70.9559
lsc,setup_slack_ns,0.541717
lsc,synth_cells,22270
lsc,timed_endpoints,29521
lsc,wire_length_um,3.41664e+06
lsc_eco,bench_fault_latency_cycles,8
lsc_eco,bench_pairs_per_kcycle,1000
lsc_eco,cell_area_um2,609718
lsc_eco,core_area_um2,3.4268e+06
lsc_eco,die_area_um2,3.50847e+06
lsc_eco,eco_changed_cells_pct,0.422687
lsc_eco,excepted_endpoints,9790
lsc_eco,exceptions,7
lsc_eco,hold_slack_ns,0.020585
lsc_eco,max_delays_ns,7.3
lsc_eco,period_ns,7.3
lsc_eco,power_mw,71.0954
lsc_eco,setup_slack_ns,0.542361
lsc_eco,synth_cells,22270
lsc_eco,timed_endpoints,29521
lsc_eco,wire_length_um,3.45488e+06
lsc_metal,bench_fault_latency_cycles,8
lsc_metal,bench_pairs_per_kcycle,1000
lsc_metal,cell_area_um2,609484
lsc_metal,core_area_um2,3.4268e+06
lsc_metal,die_area_um2,3.50847e+06
lsc_metal,excepted_endpoints,9792
lsc_metal,exceptions,7
lsc_metal,hold_slack_ns,0.019949
lsc_metal,max_delays_ns,7.3
lsc_metal,period_ns,7.3
lsc_metal,power_mw,70.9579
lsc_metal,setup_slack_ns,0.514496
lsc_metal,synth_cells,22519
lsc_metal,timed_endpoints,29525
lsc_metal,wire_length_um,3.41897e+06

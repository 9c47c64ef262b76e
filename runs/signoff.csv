name,figure,value
lsc,bench_fault_latency_cycles,8
lsc,bench_pairs_per_kcycle,1000
lsc,cell_area_um2,583812
lsc,core_area_um2,3.4253e+06
lsc,die_area_um2,3.50694e+06
lsc,excepted_endpoints,9710
lsc,exceptions,7
lsc,hold_slack_ns,-0.082781
lsc,max_delays_ns,7.3
lsc,period_ns,7.3
lsc,power_mw,72.3173
lsc,setup_slack_ns,-2.42064
lsc,synth_cells,22142
lsc,timed_endpoints,29321
lsc,wire_length_um,3.50752e+06

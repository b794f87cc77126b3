name,figure,value
qrs_bank,bench_quotes_per_cycle,1
qrs_bank,bench_uncontended_latency_cycles,25
qrs_bank,cell_area_um2,6863.93
qrs_bank,core_area_um2,31011.3
qrs_bank,die_area_um2,31011.3
qrs_bank,excepted_endpoints,0
qrs_bank,exceptions,1
qrs_bank,hold_slack_ns,0.001483
qrs_bank,period_ns,0.8
qrs_bank,power_mw,217.761
qrs_bank,setup_slack_ns,0.016317
qrs_bank,synth_cells,38825
qrs_bank,timed_endpoints,46291
qrs_bank,wire_length_um,548592
qrs_dispatch,bench_quotes_per_cycle,1
qrs_dispatch,bench_uncontended_latency_cycles,25
qrs_dispatch,cell_area_um2,2806.99
qrs_dispatch,core_area_um2,5067.07
qrs_dispatch,die_area_um2,5067.07
qrs_dispatch,excepted_endpoints,0
qrs_dispatch,exceptions,1
qrs_dispatch,hold_slack_ns,0.008043
qrs_dispatch,period_ns,0.8
qrs_dispatch,power_mw,29.7165
qrs_dispatch,setup_slack_ns,0.00414
qrs_dispatch,synth_cells,13681
qrs_dispatch,timed_endpoints,21876
qrs_dispatch,wire_length_um,103175
qrs_top,bench_quotes_per_cycle,1
qrs_top,bench_uncontended_latency_cycles,25
qrs_top,cell_area_um2,1134.12
qrs_top,core_area_um2,161595
qrs_top,die_area_um2,161595
qrs_top,excepted_endpoints,343
qrs_top,exceptions,10
qrs_top,hold_slack_ns,0.002469
qrs_top,max_delays_ns,0.8
qrs_top,period_ns,0.8
qrs_top,power_mw,904.87
qrs_top,setup_slack_ns,0.00521
qrs_top,synth_cells,3466
qrs_top,timed_endpoints,8489
qrs_top,wire_length_um,259776

name,figure,value
qrs_bank,bench_quotes_per_cycle,1
qrs_bank,bench_uncontended_latency_cycles,25
qrs_bank,cell_area_um2,7405.95
qrs_bank,core_area_um2,30610.3
qrs_bank,die_area_um2,30610.3
qrs_bank,excepted_endpoints,0
qrs_bank,exceptions,1
qrs_bank,hold_slack_ns,0.007135
qrs_bank,period_ns,0.8
qrs_bank,power_mw,219.318
qrs_bank,setup_slack_ns,0.013666
qrs_bank,synth_cells,41484
qrs_bank,timed_endpoints,48806
qrs_bank,wire_length_um,539292
qrs_dispatch,bench_quotes_per_cycle,1
qrs_dispatch,bench_uncontended_latency_cycles,25
qrs_dispatch,cell_area_um2,2722.23
qrs_dispatch,core_area_um2,4910.54
qrs_dispatch,die_area_um2,4910.54
qrs_dispatch,excepted_endpoints,0
qrs_dispatch,exceptions,1
qrs_dispatch,hold_slack_ns,0.003587
qrs_dispatch,period_ns,0.8
qrs_dispatch,power_mw,29.4083
qrs_dispatch,setup_slack_ns,0.020807
qrs_dispatch,synth_cells,13071
qrs_dispatch,timed_endpoints,21408
qrs_dispatch,wire_length_um,96307.7
qrs_top,bench_quotes_per_cycle,1
qrs_top,bench_uncontended_latency_cycles,25
qrs_top,cell_area_um2,1094.84
qrs_top,core_area_um2,159731
qrs_top,die_area_um2,159731
qrs_top,excepted_endpoints,343
qrs_top,exceptions,10
qrs_top,hold_slack_ns,0.003907
qrs_top,max_delays_ns,0.8
qrs_top,period_ns,0.8
qrs_top,power_mw,910.522
qrs_top,setup_slack_ns,0.003719
qrs_top,synth_cells,3455
qrs_top,timed_endpoints,8481
qrs_top,wire_length_um,255982

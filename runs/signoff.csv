name,figure,value
eamt_slice,bench_cycles,29013
eamt_slice,bench_latency_cycles,24
eamt_slice,bench_lookups_per_kcycle,1000
eamt_slice,bench_traffic_end_ns,142781
eamt_slice,bench_traffic_start_ns,113768
eamt_slice,cell_area_um2,4421.28
eamt_slice,core_area_um2,21591.8
eamt_slice,die_area_um2,22249
eamt_slice,excepted_endpoints,0
eamt_slice,exceptions,2
eamt_slice,hold_slack_ns,0.002131
eamt_slice,period_ns,1
eamt_slice,power_mw,38.0725
eamt_slice,setup_slack_ns,0.032293
eamt_slice,synth_cells,27020
eamt_slice,timed_endpoints,27622
eamt_slice,wire_length_um,205353
eamt_slice-eco,bench_cycles,29013
eamt_slice-eco,bench_latency_cycles,24
eamt_slice-eco,bench_lookups_per_kcycle,1000
eamt_slice-eco,bench_traffic_end_ns,142781
eamt_slice-eco,bench_traffic_start_ns,113768
eamt_slice-eco,cell_area_um2,4421.28
eamt_slice-eco,core_area_um2,21591.8
eamt_slice-eco,die_area_um2,22249
eamt_slice-eco,excepted_endpoints,0
eamt_slice-eco,exceptions,2
eamt_slice-eco,hold_slack_ns,0.002131
eamt_slice-eco,period_ns,1
eamt_slice-eco,power_mw,38.0725
eamt_slice-eco,setup_slack_ns,0.032293
eamt_slice-eco,synth_cells,27020
eamt_slice-eco,timed_endpoints,27622
eamt_slice-eco,wire_length_um,205353
eamt_top,bench_cycles,29013
eamt_top,bench_latency_cycles,24
eamt_top,bench_lookups_per_kcycle,1000
eamt_top,bench_traffic_end_ns,142781
eamt_top,bench_traffic_start_ns,113768
eamt_top,cell_area_um2,1958.79
eamt_top,core_area_um2,119660
eamt_top,die_area_um2,120506
eamt_top,excepted_endpoints,716
eamt_top,exceptions,8
eamt_top,hold_slack_ns,0.002285
eamt_top,max_delays_ns,1
eamt_top,period_ns,1
eamt_top,power_mw,160.137
eamt_top,setup_slack_ns,0.035996
eamt_top,synth_cells,9146
eamt_top,timed_endpoints,14491
eamt_top,wire_length_um,182976
eamt_top-eco,bench_cycles,29013
eamt_top-eco,bench_latency_cycles,24
eamt_top-eco,bench_lookups_per_kcycle,1000
eamt_top-eco,bench_traffic_end_ns,142781
eamt_top-eco,bench_traffic_start_ns,113768
eamt_top-eco,cell_area_um2,2087.65
eamt_top-eco,core_area_um2,119660
eamt_top-eco,die_area_um2,120506
eamt_top-eco,excepted_endpoints,716
eamt_top-eco,exceptions,8
eamt_top-eco,hold_slack_ns,0.002264
eamt_top-eco,max_delays_ns,1
eamt_top-eco,period_ns,1
eamt_top-eco,power_mw,162.71
eamt_top-eco,setup_slack_ns,0.012731
eamt_top-eco,synth_cells,9146
eamt_top-eco,timed_endpoints,14491
eamt_top-eco,wire_length_um,335141

name,figure,value
stirling_vse,bench_bridges,28
stirling_vse,bench_downstream_flits_per_cycle,1
stirling_vse,bench_downstream_latency_cycles,7
stirling_vse,bench_upstream_flits_per_cycle,1
stirling_vse,bench_upstream_latency_cycles,7
stirling_vse,bench_window_hold_cycles,34
stirling_vse,cell_area_um2,16606.2
stirling_vse,core_area_um2,38069.1
stirling_vse,die_area_um2,39880.5
stirling_vse,excepted_endpoints,17484
stirling_vse,exceptions,22
stirling_vse,hold_slack_ns,0.011283
stirling_vse,max_delays_ns,15.8333
stirling_vse,period_ns,10
stirling_vse,power_mw,166.499
stirling_vse,setup_slack_ns,0.021529
stirling_vse,synth_cells,80946
stirling_vse,timed_endpoints,96900
stirling_vse,window_hold_over_bridges,6
stirling_vse,wire_length_um,826434
stirling_vse_1300,bench_bridges,28
stirling_vse_1300,bench_downstream_flits_per_cycle,1
stirling_vse_1300,bench_downstream_latency_cycles,7
stirling_vse_1300,bench_upstream_flits_per_cycle,1
stirling_vse_1300,bench_upstream_latency_cycles,7
stirling_vse_1300,bench_window_hold_cycles,34
stirling_vse_1300,cell_area_um2,16936.5
stirling_vse_1300,core_area_um2,38069.1
stirling_vse_1300,die_area_um2,39880.5
stirling_vse_1300,excepted_endpoints,17718
stirling_vse_1300,exceptions,22
stirling_vse_1300,hold_slack_ns,0.003095
stirling_vse_1300,max_delays_ns,15.7692
stirling_vse_1300,period_ns,10
stirling_vse_1300,power_mw,176.268
stirling_vse_1300,setup_slack_ns,0.034618
stirling_vse_1300,synth_cells,81407
stirling_vse_1300,timed_endpoints,97172
stirling_vse_1300,window_hold_over_bridges,6
stirling_vse_1300,wire_length_um,844114
stirling_vse_40,bench_bridges,40
stirling_vse_40,bench_downstream_flits_per_cycle,1
stirling_vse_40,bench_downstream_latency_cycles,7
stirling_vse_40,bench_upstream_flits_per_cycle,1
stirling_vse_40,bench_upstream_latency_cycles,7
stirling_vse_40,bench_window_hold_cycles,46
stirling_vse_40,cell_area_um2,21180.6
stirling_vse_40,core_area_um2,47368.1
stirling_vse_40,die_area_um2,49386
stirling_vse_40,excepted_endpoints,24308
stirling_vse_40,exceptions,22
stirling_vse_40,hold_slack_ns,0.008144
stirling_vse_40,max_delays_ns,15.8333
stirling_vse_40,period_ns,10
stirling_vse_40,power_mw,199.595
stirling_vse_40,setup_slack_ns,0.020356
stirling_vse_40,synth_cells,102913
stirling_vse_40,timed_endpoints,120932
stirling_vse_40,window_hold_over_bridges,6
stirling_vse_40,wire_length_um,1.12908e+06
stirling_vse_eco,bench_bridges,28
stirling_vse_eco,bench_downstream_flits_per_cycle,1
stirling_vse_eco,bench_downstream_latency_cycles,7
stirling_vse_eco,bench_upstream_flits_per_cycle,1
stirling_vse_eco,bench_upstream_latency_cycles,7
stirling_vse_eco,bench_window_hold_cycles,34
stirling_vse_eco,cell_area_um2,16591.1
stirling_vse_eco,core_area_um2,38069.1
stirling_vse_eco,die_area_um2,39880.5
stirling_vse_eco,excepted_endpoints,17546
stirling_vse_eco,exceptions,22
stirling_vse_eco,hold_slack_ns,0.00972
stirling_vse_eco,max_delays_ns,15.8333
stirling_vse_eco,period_ns,10
stirling_vse_eco,power_mw,167.154
stirling_vse_eco,setup_slack_ns,0.024249
stirling_vse_eco,synth_cells,80853
stirling_vse_eco,timed_endpoints,97012
stirling_vse_eco,window_hold_over_bridges,6
stirling_vse_eco,wire_length_um,847286

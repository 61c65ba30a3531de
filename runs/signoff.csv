name,figure,value
stirling_vse,bench_bridges,28
stirling_vse,bench_downstream_flits_per_cycle,1
stirling_vse,bench_downstream_latency_cycles,7
stirling_vse,bench_upstream_flits_per_cycle,1
stirling_vse,bench_upstream_latency_cycles,7
stirling_vse,bench_window_hold_cycles,34
stirling_vse,cell_area_um2,16642.8
stirling_vse,core_area_um2,38069.1
stirling_vse,die_area_um2,39880.5
stirling_vse,excepted_endpoints,17522
stirling_vse,exceptions,22
stirling_vse,hold_slack_ns,0.013175
stirling_vse,max_delays_ns,15.8333
stirling_vse,period_ns,10
stirling_vse,power_mw,167.788
stirling_vse,setup_slack_ns,0.031199
stirling_vse,synth_cells,80985
stirling_vse,timed_endpoints,96922
stirling_vse,window_hold_over_bridges,6
stirling_vse,wire_length_um,848057
stirling_vse_1300,bench_bridges,28
stirling_vse_1300,bench_downstream_flits_per_cycle,1
stirling_vse_1300,bench_downstream_latency_cycles,7
stirling_vse_1300,bench_upstream_flits_per_cycle,1
stirling_vse_1300,bench_upstream_latency_cycles,7
stirling_vse_1300,bench_window_hold_cycles,34
stirling_vse_1300,cell_area_um2,16963.9
stirling_vse_1300,core_area_um2,38069.1
stirling_vse_1300,die_area_um2,39880.5
stirling_vse_1300,excepted_endpoints,17572
stirling_vse_1300,exceptions,22
stirling_vse_1300,hold_slack_ns,0.00726
stirling_vse_1300,max_delays_ns,15.7692
stirling_vse_1300,period_ns,10
stirling_vse_1300,power_mw,176.471
stirling_vse_1300,setup_slack_ns,0.033066
stirling_vse_1300,synth_cells,81173
stirling_vse_1300,timed_endpoints,97042
stirling_vse_1300,window_hold_over_bridges,6
stirling_vse_1300,wire_length_um,839869
stirling_vse_40,bench_bridges,40
stirling_vse_40,bench_downstream_flits_per_cycle,1
stirling_vse_40,bench_downstream_latency_cycles,7
stirling_vse_40,bench_upstream_flits_per_cycle,1
stirling_vse_40,bench_upstream_latency_cycles,7
stirling_vse_40,bench_window_hold_cycles,46
stirling_vse_40,cell_area_um2,21407.1
stirling_vse_40,core_area_um2,47368.1
stirling_vse_40,die_area_um2,49386
stirling_vse_40,excepted_endpoints,24356
stirling_vse_40,exceptions,22
stirling_vse_40,hold_slack_ns,0.01042
stirling_vse_40,max_delays_ns,15.8333
stirling_vse_40,period_ns,10
stirling_vse_40,power_mw,201.797
stirling_vse_40,setup_slack_ns,0.030116
stirling_vse_40,synth_cells,102600
stirling_vse_40,timed_endpoints,120960
stirling_vse_40,window_hold_over_bridges,6
stirling_vse_40,wire_length_um,1.18339e+06
stirling_vse_eco,bench_bridges,28
stirling_vse_eco,bench_downstream_flits_per_cycle,1
stirling_vse_eco,bench_downstream_latency_cycles,7
stirling_vse_eco,bench_upstream_flits_per_cycle,1
stirling_vse_eco,bench_upstream_latency_cycles,7
stirling_vse_eco,bench_window_hold_cycles,34
stirling_vse_eco,cell_area_um2,16666.5
stirling_vse_eco,core_area_um2,38069.1
stirling_vse_eco,die_area_um2,39880.5
stirling_vse_eco,excepted_endpoints,17608
stirling_vse_eco,exceptions,22
stirling_vse_eco,hold_slack_ns,0.008049
stirling_vse_eco,max_delays_ns,15.8333
stirling_vse_eco,period_ns,10
stirling_vse_eco,power_mw,166.731
stirling_vse_eco,setup_slack_ns,0.025599
stirling_vse_eco,synth_cells,81452
stirling_vse_eco,timed_endpoints,97074
stirling_vse_eco,window_hold_over_bridges,6
stirling_vse_eco,wire_length_um,843340

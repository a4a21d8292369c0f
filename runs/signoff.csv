name,figure,value
iex,bench_cycles,3000
iex,bench_global_per_cycle,2
iex,bench_results_per_cycle,4
iex,cell_area_um2,1021.42
iex,core_area_um2,76448.7
iex,die_area_um2,76448.7
iex,die_aspect_ratio,1.50048
iex,excepted_endpoints,188
iex,exceptions,20
iex,hold_slack_ns,0.009924
iex,max_delays_ns,13.5718
iex,period_ns,1.0718
iex,power_mw,241.588
iex,setup_slack_ns,0.121662
iex,synth_cells,2652
iex,timed_endpoints,7225
iex,wire_length_um,175007
iex-1066,bench_cycles,3000
iex-1066,bench_global_per_cycle,2
iex-1066,bench_results_per_cycle,4
iex-1066,cell_area_um2,1053.3
iex-1066,core_area_um2,76448.7
iex-1066,die_area_um2,76448.7
iex-1066,die_aspect_ratio,1.50048
iex-1066,excepted_endpoints,188
iex-1066,exceptions,20
iex-1066,hold_slack_ns,0.009824
iex-1066,max_delays_ns,13.4381
iex-1066,period_ns,0.9381
iex-1066,power_mw,267.62
iex-1066,setup_slack_ns,0.112891
iex-1066,synth_cells,2655
iex-1066,timed_endpoints,7225
iex-1066,wire_length_um,171127
iex-eco,bench_cycles,3000
iex-eco,bench_global_per_cycle,2
iex-eco,bench_results_per_cycle,4
iex-eco,cell_area_um2,1021.42
iex-eco,core_area_um2,76448.7
iex-eco,die_area_um2,76448.7
iex-eco,die_aspect_ratio,1.50048
iex-eco,excepted_endpoints,188
iex-eco,exceptions,20
iex-eco,hold_slack_ns,0.009924
iex-eco,max_delays_ns,13.5718
iex-eco,period_ns,1.0718
iex-eco,power_mw,241.601
iex-eco,setup_slack_ns,0.121663
iex-eco,synth_cells,2652
iex-eco,timed_endpoints,7225
iex-eco,wire_length_um,175007
iex-lp,bench_cycles,3000
iex-lp,bench_global_per_cycle,2
iex-lp,bench_results_per_cycle,4
iex-lp,cell_area_um2,1021.42
iex-lp,core_area_um2,76448.7
iex-lp,die_area_um2,76448.7
iex-lp,die_aspect_ratio,1.50048
iex-lp,excepted_endpoints,188
iex-lp,exceptions,20
iex-lp,hold_slack_ns,0.009924
iex-lp,max_delays_ns,13.5718
iex-lp,period_ns,1.0718
iex-lp,power_mw,178.706
iex-lp,setup_slack_ns,0.159698
iex-lp,synth_cells,2652
iex-lp,timed_endpoints,7225
iex-lp,wire_length_um,175007
iex_cluster,bench_cycles,3000
iex_cluster,bench_global_per_cycle,2
iex_cluster,bench_results_per_cycle,4
iex_cluster,cell_area_um2,3333.86
iex_cluster,core_area_um2,9331.9
iex_cluster,die_area_um2,9719.38
iex_cluster,excepted_endpoints,0
iex_cluster,exceptions,2
iex_cluster,hold_slack_ns,0.007657
iex_cluster,period_ns,1.0718
iex_cluster,power_mw,53.1274
iex_cluster,setup_slack_ns,0.020754
iex_cluster,synth_cells,19257
iex_cluster,timed_endpoints,16518
iex_cluster,wire_length_um,202984
iex_cluster-1066,bench_cycles,3000
iex_cluster-1066,bench_global_per_cycle,2
iex_cluster-1066,bench_results_per_cycle,4
iex_cluster-1066,cell_area_um2,3387.65
iex_cluster-1066,core_area_um2,9331.9
iex_cluster-1066,die_area_um2,9719.38
iex_cluster-1066,excepted_endpoints,0
iex_cluster-1066,exceptions,2
iex_cluster-1066,hold_slack_ns,0.008211
iex_cluster-1066,period_ns,0.9381
iex_cluster-1066,power_mw,58.803
iex_cluster-1066,setup_slack_ns,0.009639
iex_cluster-1066,synth_cells,19376
iex_cluster-1066,timed_endpoints,16518
iex_cluster-1066,wire_length_um,191161
iex_cluster-eco,bench_cycles,3000
iex_cluster-eco,bench_global_per_cycle,2
iex_cluster-eco,bench_results_per_cycle,4
iex_cluster-eco,cell_area_um2,3333.86
iex_cluster-eco,core_area_um2,9331.9
iex_cluster-eco,die_area_um2,9719.38
iex_cluster-eco,excepted_endpoints,0
iex_cluster-eco,exceptions,2
iex_cluster-eco,hold_slack_ns,0.007644
iex_cluster-eco,period_ns,1.0718
iex_cluster-eco,power_mw,53.2248
iex_cluster-eco,setup_slack_ns,0.020756
iex_cluster-eco,synth_cells,19184
iex_cluster-eco,timed_endpoints,16522
iex_cluster-eco,wire_length_um,203179
iex_cluster-lp,bench_cycles,3000
iex_cluster-lp,bench_global_per_cycle,2
iex_cluster-lp,bench_results_per_cycle,4
iex_cluster-lp,cell_area_um2,3490.28
iex_cluster-lp,core_area_um2,9331.9
iex_cluster-lp,die_area_um2,9719.38
iex_cluster-lp,excepted_endpoints,0
iex_cluster-lp,exceptions,2
iex_cluster-lp,hold_slack_ns,0.007006
iex_cluster-lp,period_ns,1.0718
iex_cluster-lp,power_mw,37.4374
iex_cluster-lp,setup_slack_ns,0.055072
iex_cluster-lp,synth_cells,19904
iex_cluster-lp,timed_endpoints,17054
iex_cluster-lp,wire_length_um,212709
iex_network,bench_cycles,3000
iex_network,bench_global_per_cycle,2
iex_network,bench_results_per_cycle,4
iex_network,cell_area_um2,8837.39
iex_network,core_area_um2,16558.2
iex_network,die_area_um2,17199.3
iex_network,excepted_endpoints,0
iex_network,exceptions,2
iex_network,hold_slack_ns,0.011065
iex_network,period_ns,1.0718
iex_network,power_mw,24.1456
iex_network,setup_slack_ns,0.029726
iex_network,synth_cells,52730
iex_network,timed_endpoints,35490
iex_network,wire_length_um,464648
iex_network-1066,bench_cycles,3000
iex_network-1066,bench_global_per_cycle,2
iex_network-1066,bench_results_per_cycle,4
iex_network-1066,cell_area_um2,8696.46
iex_network-1066,core_area_um2,16558.2
iex_network-1066,die_area_um2,17199.3
iex_network-1066,excepted_endpoints,0
iex_network-1066,exceptions,2
iex_network-1066,hold_slack_ns,0.011516
iex_network-1066,period_ns,0.9381
iex_network-1066,power_mw,26.6675
iex_network-1066,setup_slack_ns,0.024983
iex_network-1066,synth_cells,51972
iex_network-1066,timed_endpoints,35490
iex_network-1066,wire_length_um,461650

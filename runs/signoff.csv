name,figure,value
btbpf,bench_commit_rate,2
btbpf,bench_duplicate_fill_rate,2
btbpf,bench_fill_rate,2
btbpf,bench_first_fill_cycles,9
btbpf,cell_area_um2,8453.16
btbpf,core_area_um2,38619.9
btbpf,die_area_um2,40760.7
btbpf,excepted_endpoints,472
btbpf,exceptions,8
btbpf,hold_slack_ns,0.010696
btbpf,max_delays_ns,11.111
btbpf,period_ns,1.111
btbpf,power_mw,109.881
btbpf,setup_slack_ns,0.029589
btbpf,synth_cells,49501
btbpf,timed_endpoints,39290
btbpf,wire_length_um,604634
btbpf_1g,bench_commit_rate,2
btbpf_1g,bench_duplicate_fill_rate,2
btbpf_1g,bench_fill_rate,2
btbpf_1g,bench_first_fill_cycles,9
btbpf_1g,cell_area_um2,8592.66
btbpf_1g,core_area_um2,38619.9
btbpf_1g,die_area_um2,40760.7
btbpf_1g,excepted_endpoints,472
btbpf_1g,exceptions,8
btbpf_1g,hold_slack_ns,0.016687
btbpf_1g,max_delays_ns,11
btbpf_1g,period_ns,1
btbpf_1g,power_mw,120.452
btbpf_1g,setup_slack_ns,0.035065
btbpf_1g,synth_cells,49501
btbpf_1g,timed_endpoints,39290
btbpf_1g,wire_length_um,604648
btbpf_1g_eco,bench_commit_rate,2
btbpf_1g_eco,bench_duplicate_fill_rate,2
btbpf_1g_eco,bench_fill_rate,2
btbpf_1g_eco,bench_first_fill_cycles,9
btbpf_1g_eco,cell_area_um2,8592.66
btbpf_1g_eco,core_area_um2,38619.9
btbpf_1g_eco,die_area_um2,40760.7
btbpf_1g_eco,excepted_endpoints,472
btbpf_1g_eco,exceptions,8
btbpf_1g_eco,hold_slack_ns,0.016687
btbpf_1g_eco,max_delays_ns,11
btbpf_1g_eco,period_ns,1
btbpf_1g_eco,power_mw,120.452
btbpf_1g_eco,setup_slack_ns,0.035065
btbpf_1g_eco,synth_cells,49501
btbpf_1g_eco,timed_endpoints,39290
btbpf_1g_eco,wire_length_um,604652
btbpf_compact,bench_commit_rate,2
btbpf_compact,bench_duplicate_fill_rate,2
btbpf_compact,bench_fill_rate,2
btbpf_compact,bench_first_fill_cycles,9
btbpf_compact,cell_area_um2,8442.1
btbpf_compact,core_area_um2,31333.2
btbpf_compact,die_area_um2,33153.8
btbpf_compact,excepted_endpoints,472
btbpf_compact,exceptions,8
btbpf_compact,hold_slack_ns,0.012235
btbpf_compact,max_delays_ns,11.111
btbpf_compact,period_ns,1.111
btbpf_compact,power_mw,107.633
btbpf_compact,setup_slack_ns,0.038517
btbpf_compact,synth_cells,49501
btbpf_compact,timed_endpoints,39290
btbpf_compact,wire_length_um,564118
btbpf_compact_eco,bench_commit_rate,2
btbpf_compact_eco,bench_duplicate_fill_rate,2
btbpf_compact_eco,bench_fill_rate,2
btbpf_compact_eco,bench_first_fill_cycles,9
btbpf_compact_eco,cell_area_um2,8442.1
btbpf_compact_eco,core_area_um2,31333.2
btbpf_compact_eco,die_area_um2,33153.8
btbpf_compact_eco,excepted_endpoints,472
btbpf_compact_eco,exceptions,8
btbpf_compact_eco,hold_slack_ns,0.012237
btbpf_compact_eco,max_delays_ns,11.111
btbpf_compact_eco,period_ns,1.111
btbpf_compact_eco,power_mw,107.633
btbpf_compact_eco,setup_slack_ns,0.038518
btbpf_compact_eco,synth_cells,49501
btbpf_compact_eco,timed_endpoints,39290
btbpf_compact_eco,wire_length_um,564118
btbpf_eco,bench_commit_rate,2
btbpf_eco,bench_duplicate_fill_rate,2
btbpf_eco,bench_fill_rate,2
btbpf_eco,bench_first_fill_cycles,9
btbpf_eco,cell_area_um2,8453.16
btbpf_eco,core_area_um2,38619.9
btbpf_eco,die_area_um2,40760.7
btbpf_eco,excepted_endpoints,472
btbpf_eco,exceptions,8
btbpf_eco,hold_slack_ns,0.011082
btbpf_eco,max_delays_ns,11.111
btbpf_eco,period_ns,1.111
btbpf_eco,power_mw,109.882
btbpf_eco,setup_slack_ns,0.030307
btbpf_eco,synth_cells,49501
btbpf_eco,timed_endpoints,39290
btbpf_eco,wire_length_um,604696

name,figure,value
btbpf,bench_commit_rate,2
btbpf,bench_fill_rate,2
btbpf,bench_first_fill_cycles,9
btbpf,cell_area_um2,7633.15
btbpf,core_area_um2,38619.9
btbpf,die_area_um2,40760.7
btbpf,excepted_endpoints,472
btbpf,exceptions,8
btbpf,hold_slack_ns,0.015816
btbpf,max_delays_ns,11.111
btbpf,period_ns,1.111
btbpf,power_mw,109.044
btbpf,setup_slack_ns,0.074904
btbpf,synth_cells,42475
btbpf,timed_endpoints,37578
btbpf,wire_length_um,538130

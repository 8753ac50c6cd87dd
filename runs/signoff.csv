name,figure,value
btbpf,bench_commit_rate,2
btbpf,bench_fill_rate,2
btbpf,bench_first_fill_cycles,9
btbpf,cell_area_um2,7452.9
btbpf,core_area_um2,38619.9
btbpf,die_area_um2,40760.7
btbpf,excepted_endpoints,472
btbpf,exceptions,8
btbpf,hold_slack_ns,0.015462
btbpf,max_delays_ns,11.111
btbpf,period_ns,1.111
btbpf,power_mw,108.748
btbpf,setup_slack_ns,0.034072
btbpf,synth_cells,41180
btbpf,timed_endpoints,37146
btbpf,wire_length_um,521040

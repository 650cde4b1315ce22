name,figure,value
line_pair,bench_symbol_cycles,4119
line_pair,bench_workload_from_ns,14652
line_pair,bench_workload_to_ns,37575
line_pair,cell_area_um2,2419.27
line_pair,core_area_um2,11316.7
line_pair,die_area_um2,11780.9
line_pair,excepted_endpoints,0
line_pair,exceptions,4
line_pair,hold_slack_ns,0.012537
line_pair,period_ns,1
line_pair,power_mw,50.8113
line_pair,setup_slack_ns,0.010542
line_pair,synth_cells,14118
line_pair,timed_endpoints,15202
line_pair,wire_length_um,129927
txenc,bench_symbol_cycles,4119
txenc,bench_workload_from_ns,14652
txenc,bench_workload_to_ns,37575
txenc,cell_area_um2,3130.38
txenc,core_area_um2,83312.2
txenc,die_area_um2,83946
txenc,excepted_endpoints,8
txenc,exceptions,8
txenc,hold_slack_ns,0.007806
txenc,max_delays_ns,0.5
txenc,period_ns,1
txenc,power_mw,249.671
txenc,setup_slack_ns,0.005846
txenc,synth_cells,14501
txenc,timed_endpoints,18900
txenc,wire_length_um,290819

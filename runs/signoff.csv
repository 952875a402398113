name,figure,value
rob_bank,bench_inorder_gbps,64
rob_bank,bench_line_gbps,64
rob_bank,bench_strict_latency_cycles,10
rob_bank,bench_workload_end_ns,2935.5
rob_bank,bench_workload_start_ns,935.5
rob_bank,cell_area_um2,4415.95
rob_bank,core_area_um2,18349.6
rob_bank,die_area_um2,18943.1
rob_bank,excepted_endpoints,0
rob_bank,exceptions,4
rob_bank,hold_slack_ns,0.007575
rob_bank,period_ns,1
rob_bank,power_mw,39.2543
rob_bank,setup_slack_ns,0.036496
rob_bank,synth_cells,21405
rob_bank,timed_endpoints,26868
rob_bank,wire_length_um,242686
rob_top,bench_inorder_gbps,64
rob_top,bench_line_gbps,64
rob_top,bench_strict_latency_cycles,10
rob_top,bench_workload_end_ns,2935.5
rob_top,bench_workload_start_ns,935.5
rob_top,cell_area_um2,7514.07
rob_top,core_area_um2,136583
rob_top,die_area_um2,138233
rob_top,excepted_endpoints,8
rob_top,exceptions,8
rob_top,hold_slack_ns,0.002279
rob_top,max_delays_ns,1
rob_top,period_ns,1
rob_top,power_mw,198.433
rob_top,setup_slack_ns,0.000171
rob_top,synth_cells,33048
rob_top,timed_endpoints,41227
rob_top,wire_length_um,782415

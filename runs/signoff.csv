name,figure,value
rob_bank,bench_inorder_gbps,64
rob_bank,bench_line_gbps,64
rob_bank,bench_relaxed_wait_grants,3
rob_bank,bench_strict_latency_cycles,10
rob_bank,bench_workload_end_ns,2935.5
rob_bank,bench_workload_start_ns,935.5
rob_bank,cell_area_um2,4417.16
rob_bank,core_area_um2,18349.6
rob_bank,die_area_um2,18943.1
rob_bank,excepted_endpoints,0
rob_bank,exceptions,4
rob_bank,hold_slack_ns,0.00816
rob_bank,period_ns,1
rob_bank,power_mw,39.4422
rob_bank,setup_slack_ns,0.041077
rob_bank,synth_cells,21609
rob_bank,timed_endpoints,26878
rob_bank,wire_length_um,244239
rob_top,bench_inorder_gbps,64
rob_top,bench_line_gbps,64
rob_top,bench_relaxed_wait_grants,3
rob_top,bench_strict_latency_cycles,10
rob_top,bench_workload_end_ns,2935.5
rob_top,bench_workload_start_ns,935.5
rob_top,cell_area_um2,8370.98
rob_top,core_area_um2,136583
rob_top,die_area_um2,138233
rob_top,excepted_endpoints,8
rob_top,exceptions,8
rob_top,hold_slack_ns,0.009299
rob_top,max_delays_ns,1
rob_top,period_ns,1
rob_top,power_mw,204.273
rob_top,setup_slack_ns,0
rob_top,synth_cells,35010
rob_top,timed_endpoints,41460
rob_top,wire_length_um,809342
rob_top-eco2,bench_inorder_gbps,64
rob_top-eco2,bench_line_gbps,64
rob_top-eco2,bench_relaxed_wait_grants,3
rob_top-eco2,bench_strict_latency_cycles,10
rob_top-eco2,bench_workload_end_ns,2935.5
rob_top-eco2,bench_workload_start_ns,935.5
rob_top-eco2,cell_area_um2,8409.29
rob_top-eco2,core_area_um2,136583
rob_top-eco2,die_area_um2,138233
rob_top-eco2,excepted_endpoints,8
rob_top-eco2,exceptions,8
rob_top-eco2,hold_slack_ns,0.007504
rob_top-eco2,max_delays_ns,1
rob_top-eco2,period_ns,1
rob_top-eco2,power_mw,201.479
rob_top-eco2,setup_slack_ns,0
rob_top-eco2,synth_cells,35047
rob_top-eco2,timed_endpoints,41333
rob_top-eco2,wire_length_um,811543

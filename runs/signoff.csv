name,figure,value
opc_bridge,bench_adapter_credit_loop_cycles,4
opc_bridge,bench_egress_gbps,27.21
opc_bridge,bench_ingress_gbps,27.21
opc_bridge,bench_mesh_credit_loop_cycles,4
opc_bridge,bench_miss_requests_per_cycle_four_slices,1
opc_bridge,bench_miss_requests_per_cycle_one_slice,0.52
opc_bridge,bench_read_hit_lines_per_cycle,0.5
opc_bridge,bench_request_stream_flits_per_cycle,1
opc_bridge,bench_snoop_hit_cycles,7
opc_bridge,cell_area_um2,10486.1
opc_bridge,core_area_um2,101449
opc_bridge,die_area_um2,101456
opc_bridge,excepted_endpoints,528
opc_bridge,exceptions,13
opc_bridge,hold_slack_ns,0.008559
opc_bridge,max_delays_ns,1.176
opc_bridge,period_ns,1.176
opc_bridge,power_mw,268.139
opc_bridge,setup_slack_ns,0.048264
opc_bridge,synth_cells,35404
opc_bridge,timed_endpoints,95951
opc_bridge,wire_length_um,1.03019e+06
opc_bridge_b,bench_adapter_credit_loop_cycles,4
opc_bridge_b,bench_egress_gbps,27.21
opc_bridge_b,bench_ingress_gbps,27.21
opc_bridge_b,bench_mesh_credit_loop_cycles,4
opc_bridge_b,bench_miss_requests_per_cycle_four_slices,1
opc_bridge_b,bench_miss_requests_per_cycle_one_slice,0.52
opc_bridge_b,bench_read_hit_lines_per_cycle,0.5
opc_bridge_b,bench_request_stream_flits_per_cycle,1
opc_bridge_b,bench_snoop_hit_cycles,7
opc_bridge_b,cell_area_um2,10486.1
opc_bridge_b,core_area_um2,101449
opc_bridge_b,die_area_um2,101456
opc_bridge_b,excepted_endpoints,528
opc_bridge_b,exceptions,13
opc_bridge_b,hold_slack_ns,0.008559
opc_bridge_b,max_delays_ns,1.176
opc_bridge_b,period_ns,1.176
opc_bridge_b,power_mw,268.14
opc_bridge_b,setup_slack_ns,0.048263
opc_bridge_b,synth_cells,35368
opc_bridge_b,timed_endpoints,95951
opc_bridge_b,wire_length_um,1.03038e+06
opc_slice,bench_adapter_credit_loop_cycles,4
opc_slice,bench_egress_gbps,27.21
opc_slice,bench_ingress_gbps,27.21
opc_slice,bench_mesh_credit_loop_cycles,4
opc_slice,bench_miss_requests_per_cycle_four_slices,1
opc_slice,bench_miss_requests_per_cycle_one_slice,0.52
opc_slice,bench_read_hit_lines_per_cycle,0.5
opc_slice,bench_request_stream_flits_per_cycle,1
opc_slice,bench_snoop_hit_cycles,7
opc_slice,cell_area_um2,3637.02
opc_slice,core_area_um2,16123.3
opc_slice,die_area_um2,16330.9
opc_slice,excepted_endpoints,0
opc_slice,exceptions,1
opc_slice,hold_slack_ns,0.00749
opc_slice,period_ns,1.176
opc_slice,power_mw,57.2551
opc_slice,setup_slack_ns,0.035182
opc_slice,synth_cells,20335
opc_slice,timed_endpoints,25201
opc_slice,wire_length_um,378783

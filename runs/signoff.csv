name,figure,value
opc_bridge,bench_adapter_credit_loop_cycles,4
opc_bridge,bench_egress_gbps,27.21
opc_bridge,bench_ingress_gbps,27.21
opc_bridge,bench_mesh_credit_loop_cycles,4
opc_bridge,bench_miss_requests_per_cycle_four_slices,1
opc_bridge,bench_miss_requests_per_cycle_one_slice,0.985
opc_bridge,bench_one_slice_miss_forwards_per_cycle,1
opc_bridge,bench_one_slice_miss_forwards_per_cycle_slice0,1
opc_bridge,bench_one_slice_miss_forwards_per_cycle_slice1,1
opc_bridge,bench_one_slice_miss_forwards_per_cycle_slice2,1
opc_bridge,bench_one_slice_miss_forwards_per_cycle_slice3,1
opc_bridge,bench_one_slice_miss_requests_per_cycle,0.985
opc_bridge,bench_one_slice_miss_requests_per_cycle_slice0,0.985
opc_bridge,bench_one_slice_miss_requests_per_cycle_slice1,0.985
opc_bridge,bench_one_slice_miss_requests_per_cycle_slice2,0.985
opc_bridge,bench_one_slice_miss_requests_per_cycle_slice3,0.985
opc_bridge,bench_read_hit_lines_per_cycle,0.5
opc_bridge,bench_request_stream_flits_per_cycle,1
opc_bridge,bench_snoop_hit_cycles,7
opc_bridge,bench_writeback_credit_beat0_cycles,3
opc_bridge,bench_writeback_credit_beat1_cycles,4
opc_bridge,bench_writeback_credit_header_cycles,2
opc_bridge,bench_writeback_stream_flits_per_cycle_a1,1
opc_bridge,bench_writeback_stream_flits_per_cycle_a2,1
opc_bridge,bench_writeback_stream_flits_per_cycle_a4,1
opc_bridge,bench_writeback_stream_flits_per_cycle_a8,1
opc_bridge,cell_area_um2,10769.7
opc_bridge,core_area_um2,101449
opc_bridge,die_area_um2,101456
opc_bridge,excepted_endpoints,528
opc_bridge,exceptions,13
opc_bridge,hold_slack_ns,0.008239
opc_bridge,max_delays_ns,1.176
opc_bridge,period_ns,1.176
opc_bridge,power_mw,268.586
opc_bridge,setup_slack_ns,0.037299
opc_bridge,synth_cells,36763
opc_bridge,timed_endpoints,99266
opc_bridge,wire_length_um,1.10147e+06
opc_bridge_b,bench_adapter_credit_loop_cycles,4
opc_bridge_b,bench_egress_gbps,27.21
opc_bridge_b,bench_ingress_gbps,27.21
opc_bridge_b,bench_mesh_credit_loop_cycles,4
opc_bridge_b,bench_miss_requests_per_cycle_four_slices,1
opc_bridge_b,bench_miss_requests_per_cycle_one_slice,0.985
opc_bridge_b,bench_one_slice_miss_forwards_per_cycle,1
opc_bridge_b,bench_one_slice_miss_forwards_per_cycle_slice0,1
opc_bridge_b,bench_one_slice_miss_forwards_per_cycle_slice1,1
opc_bridge_b,bench_one_slice_miss_forwards_per_cycle_slice2,1
opc_bridge_b,bench_one_slice_miss_forwards_per_cycle_slice3,1
opc_bridge_b,bench_one_slice_miss_requests_per_cycle,0.985
opc_bridge_b,bench_one_slice_miss_requests_per_cycle_slice0,0.985
opc_bridge_b,bench_one_slice_miss_requests_per_cycle_slice1,0.985
opc_bridge_b,bench_one_slice_miss_requests_per_cycle_slice2,0.985
opc_bridge_b,bench_one_slice_miss_requests_per_cycle_slice3,0.985
opc_bridge_b,bench_read_hit_lines_per_cycle,0.5
opc_bridge_b,bench_request_stream_flits_per_cycle,1
opc_bridge_b,bench_snoop_hit_cycles,7
opc_bridge_b,bench_writeback_credit_beat0_cycles,3
opc_bridge_b,bench_writeback_credit_beat1_cycles,4
opc_bridge_b,bench_writeback_credit_header_cycles,2
opc_bridge_b,bench_writeback_stream_flits_per_cycle_a1,1
opc_bridge_b,bench_writeback_stream_flits_per_cycle_a2,1
opc_bridge_b,bench_writeback_stream_flits_per_cycle_a4,1
opc_bridge_b,bench_writeback_stream_flits_per_cycle_a8,1
opc_bridge_b,cell_area_um2,10769.7
opc_bridge_b,core_area_um2,101449
opc_bridge_b,die_area_um2,101456
opc_bridge_b,excepted_endpoints,528
opc_bridge_b,exceptions,13
opc_bridge_b,hold_slack_ns,0.008239
opc_bridge_b,max_delays_ns,1.176
opc_bridge_b,period_ns,1.176
opc_bridge_b,power_mw,268.587
opc_bridge_b,setup_slack_ns,0.023329
opc_bridge_b,synth_cells,36802
opc_bridge_b,timed_endpoints,99266
opc_bridge_b,wire_length_um,1.10173e+06
opc_slice,bench_adapter_credit_loop_cycles,4
opc_slice,bench_egress_gbps,27.21
opc_slice,bench_ingress_gbps,27.21
opc_slice,bench_mesh_credit_loop_cycles,4
opc_slice,bench_miss_requests_per_cycle_four_slices,1
opc_slice,bench_miss_requests_per_cycle_one_slice,0.985
opc_slice,bench_one_slice_miss_forwards_per_cycle,1
opc_slice,bench_one_slice_miss_forwards_per_cycle_slice0,1
opc_slice,bench_one_slice_miss_forwards_per_cycle_slice1,1
opc_slice,bench_one_slice_miss_forwards_per_cycle_slice2,1
opc_slice,bench_one_slice_miss_forwards_per_cycle_slice3,1
opc_slice,bench_one_slice_miss_requests_per_cycle,0.985
opc_slice,bench_one_slice_miss_requests_per_cycle_slice0,0.985
opc_slice,bench_one_slice_miss_requests_per_cycle_slice1,0.985
opc_slice,bench_one_slice_miss_requests_per_cycle_slice2,0.985
opc_slice,bench_one_slice_miss_requests_per_cycle_slice3,0.985
opc_slice,bench_read_hit_lines_per_cycle,0.5
opc_slice,bench_request_stream_flits_per_cycle,1
opc_slice,bench_snoop_hit_cycles,7
opc_slice,bench_writeback_credit_beat0_cycles,3
opc_slice,bench_writeback_credit_beat1_cycles,4
opc_slice,bench_writeback_credit_header_cycles,2
opc_slice,bench_writeback_stream_flits_per_cycle_a1,1
opc_slice,bench_writeback_stream_flits_per_cycle_a2,1
opc_slice,bench_writeback_stream_flits_per_cycle_a4,1
opc_slice,bench_writeback_stream_flits_per_cycle_a8,1
opc_slice,cell_area_um2,3684.13
opc_slice,core_area_um2,16123.3
opc_slice,die_area_um2,16330.9
opc_slice,excepted_endpoints,0
opc_slice,exceptions,1
opc_slice,hold_slack_ns,0.009824
opc_slice,period_ns,1.176
opc_slice,power_mw,57.2284
opc_slice,setup_slack_ns,0.054681
opc_slice,synth_cells,20512
opc_slice,timed_endpoints,25847
opc_slice,wire_length_um,380144

name,figure,value
opc_bridge,bench_egress_gbps,27.21
opc_bridge,bench_ingress_gbps,27.21
opc_bridge,bench_snoop_hit_cycles,7
opc_bridge,cell_area_um2,10121.1
opc_bridge,core_area_um2,101449
opc_bridge,die_area_um2,101456
opc_bridge,excepted_endpoints,536
opc_bridge,exceptions,14
opc_bridge,hold_slack_ns,0.009547
opc_bridge,max_delays_ns,1.176
opc_bridge,period_ns,1.176
opc_bridge,setup_slack_ns,0.066825
opc_bridge,synth_cells,35071
opc_bridge,timed_endpoints,71792
opc_bridge,wire_length_um,1.05015e+06
opc_bridge_b,bench_egress_gbps,27.21
opc_bridge_b,bench_ingress_gbps,27.21
opc_bridge_b,bench_snoop_hit_cycles,7
opc_bridge_b,cell_area_um2,10121.1
opc_bridge_b,core_area_um2,101449
opc_bridge_b,die_area_um2,101456
opc_bridge_b,excepted_endpoints,536
opc_bridge_b,exceptions,14
opc_bridge_b,hold_slack_ns,0.009547
opc_bridge_b,max_delays_ns,1.176
opc_bridge_b,period_ns,1.176
opc_bridge_b,setup_slack_ns,0.039989
opc_bridge_b,synth_cells,34556
opc_bridge_b,timed_endpoints,71792
opc_bridge_b,wire_length_um,1.05035e+06
opc_slice,bench_egress_gbps,27.21
opc_slice,bench_ingress_gbps,27.21
opc_slice,bench_snoop_hit_cycles,7
opc_slice,cell_area_um2,3675.12
opc_slice,core_area_um2,16123.3
opc_slice,die_area_um2,16330.9
opc_slice,excepted_endpoints,0
opc_slice,exceptions,2
opc_slice,hold_slack_ns,0.009133
opc_slice,period_ns,1.176
opc_slice,power_mw,56.9019
opc_slice,setup_slack_ns,0.053815
opc_slice,synth_cells,20226
opc_slice,timed_endpoints,20794
opc_slice,wire_length_um,371200

source constraints/opc_bridge_func.sdc

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that the shift paths through SI get hold
# repair and scan_en gets a buffer tree timed like the adapter ports.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 470 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en also reaches the ring_clk flops and the clock gates of their
# enables. It is static in functional operation, and the shift mode times it
# against both clocks at 10 ns, so the flow leaves the setup of those paths
# out here.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]

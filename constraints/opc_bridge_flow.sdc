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

# PORT BUDGETS SEEN FLAT
# Sign-off counts port budgets from the mean clock arrival of the flat design,
# where the slices' registers run ahead of the top's own. That reference lies
# about 27 ps (FF) before the mean of the top's registers, so the flow holds
# the core_clk inputs 30 ps earlier and hold repair covers the difference.
set_input_delay {*}$outside -min -30 [concat $adapter_in $mesh_in $core_scan_in [get_ports scan_en]]

source constraints/opc_slice_func.sdc

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that the shift paths through SI get hold
# repair and scan_en gets a buffer tree timed like any partition pin.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 160 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

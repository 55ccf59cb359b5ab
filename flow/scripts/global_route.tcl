source flow/scripts/load.tcl
load_stage 4_cts {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set reports [file join $results reports]
file mkdir $reports
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# PORT CLOCKS ON THE GLOBAL ROUTES
# The routed clock wires move the top's port registers by up to 25 ps from
# the tree stage's estimate, some earlier and some later. With the global
# routes, those that run early get a delay buffer.
if {$level eq "opc_bridge"} {
  source flow/scripts/port_clocks.tcl
  estimate_parasitics -global_routing
  global_route -start_incremental
  delay_early_registers [slice_facing_registers] $port_register_early $port_register_delay $port_register_group
  detailed_placement
  global_route -end_incremental
}

# REPAIR ON THE GLOBAL ROUTES
# Rerouting around congestion lengthens some wires after a repair, so the
# repair is done twice, each time on the routes that the last one left.
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  buffer_bare_ports
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
}

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

source flow/scripts/load.tcl
load_stage 5_1_grt {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
set reports [file join $results reports]
file mkdir $reports
# A route that stops gaining can be ended by hand: touching RESULTS/stop_route
# ends it after the round in progress, with the violations left.
lassign [split $routing_layers -] bottom top
file delete $results/stop_route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/5_2_route_drc.rpt -droute_time_limit $route_time_limit \
  -droute_stop_file $results/stop_route -verbose 1
puts "detailed route: [llength [regexp -all -inline {violation type} [read [set file [open $reports/5_2_route_drc.rpt]]]]] violations left"
close $file

save_stage 5_2_route

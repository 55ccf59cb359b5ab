source flow/scripts/load.tcl
load_stage 3_place
set_routing_layers -signal $routing_layers

# A trial global route of the placed design, for its congestion only
set reports [file join $results reports]
file mkdir $reports
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose

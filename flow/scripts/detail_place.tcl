source flow/scripts/load.tcl
load_stage 3_3_stitch
set_routing_layers -signal $routing_layers
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so that
# the wire beyond the pin is never part of a gate's load inside.
buffer_ports -inputs -outputs

# REPAIR
# repair_design also builds the scan_en tree, which the swap left as one net
# on every scan flop.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
buffer_bare_ports

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports [file join $results reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {input_pins slew cap fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_place
write_def $results/3_place.def
write_verilog $results/3_place.v

source flow/scripts/load.tcl
load_stage 2_5_scan

# GLOBAL PLACEMENT
set_routing_layers -signal $routing_layers
set_wire_rc -clock -layer M5
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_gplace

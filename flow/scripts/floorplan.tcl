source flow/scripts/load.tcl

read_kit SS
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
remove_buffers

save_stage 2_1_floorplan

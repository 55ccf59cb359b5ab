source flow/scripts/load.tcl
load_stage 5_2_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set reports [file join $results reports]
file mkdir $reports

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to find
# nothing. A finding is mended with metal bridges, since there is no diode cell.
set antennas [check_antennas -report_file $reports/6_antenna.rpt]
puts "antennas: $antennas violations"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  lassign [split $routing_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set antennas [check_antennas -report_file $reports/6_antenna.rpt]
  puts "antennas after repair: $antennas violations"
}

# FILL
# Plain fillers of all three thresholds in every gap of every row, so that
# each gap takes its neighbours' implant; the taps stay. Decap cells are left
# out, since they can break spacing to the routed wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [set file [open $reports/6_final_drc.rpt]]]]]
close $file
puts "router violations: $violations"

# FINAL DATABASE
# The DEF is written before extraction, which drops the router's patches.
save_stage 6_final
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTION AND REPORTS
# A route that was stopped with violations left still gets its parasitics
# and reports, so that its timing can be judged; its violations stand in
# the router report and fail sign-off.
set faults [expr {$violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$faults
write_spef $results/final.spef
read_spef $results/final.spef
report_stage 6_final

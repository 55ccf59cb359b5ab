source flow/scripts/load.tcl
load_stage 3_place
estimate_parasitics -placement
set reports [file join $results reports]
file mkdir $reports
set out [open $reports/3_place_paths.rpt w]

proc named_path {title args} {
  puts $::out "# $title"
  sta::redirect_string_begin
  report_checks -path_delay max -format full -digits 1 -fields {fanout cap} {*}$args
  puts $::out [sta::redirect_string_end]
}

if {$level eq "opc_slice"} {
  # Read data of the data macros into the slice output register (S3)
  set data [get_cells -filter "ref_name == fakeram_256x128" *]
  set output_registers [get_fanin -to [get_ports {d2d_out_flit[*]}] -startpoints_only -only_cells -flat]
  set inputs [lmap register $output_registers { get_pins [get_full_name $register]/D }]
  named_path "S3: data macro to the slice output register" -through [get_pins -of_objects $data -filter "direction == output"] \
    -to $inputs
  named_path "tag macro to S2" -through [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "direction == output"]
  named_path "partition input pins" -from [all_inputs]
  named_path "worst" -group_path_count 5 -sort_by_slack
}

if {$level eq "opc_bridge"} {
  # Slice output pins into the top's registers across the spine
  set slices [get_cells -filter "ref_name == opc_slice" *]
  named_path "spine crossing: slice output pin to the top's register" \
    -through [get_pins -of_objects $slices -filter "direction == output"] -to [all_registers -data_pins]
  named_path "top register to slice input pin" -to [get_pins -of_objects $slices -filter "direction == input"]
  named_path "worst" -group_path_count 5 -sort_by_slack
}
close $out

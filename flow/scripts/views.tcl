source flow/scripts/load.tcl

# One corner a session, so that each view gets its own corner's delays
set corner $::env(CORNER)
read_libs $corner
read_db $results/6_final.odb

# A clock port's driver would be counted into every arc of the view, so the
# clock ports lose their driving cell and the other ports keep theirs.
set source [open $::env(VIEW_SDC)]
set view_sdc $results/views_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_driving_cell } $line]} {
    regsub -all {\m(core_clk|ring_clk)\M} $line "" line
    if {[regexp {\[get_ports\s*(\{\s*\})?\s*\]} $line]} continue
  }
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef

  # Insertion delay to the port registers, which the top's tree makes up
  # for in front of the partition's clock pin
  set registers [facing_registers [data_pins [all_inputs]] [data_pins [all_outputs]]]
  set channel [open $results/${level}_port_latency_$corner.txt w]
  puts $channel [format "%.1f" [mean_arrival $registers]]
  close $channel
  puts [format "port registers: %d, mean insertion delay %.1f ps" [llength $registers] [mean_arrival $registers]]
}

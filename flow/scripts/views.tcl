source flow/scripts/load.tcl

# One corner a session, so that each view gets its own corner's delays
set corner $::env(CORNER)
read_libs $corner
read_db $results/3_place.odb
# The clock pin's driver would be counted into every arc of the view
set source [open $::env(VIEW_SDC)]
set view_sdc $results/views_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^set_driving_cell .*core_clk} $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

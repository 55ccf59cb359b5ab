source flow/scripts/load.tcl
read_lefs
set picture $::env(PICTURE)
read_def $results/$picture.def

# Cells, macros and pins only: rails, straps and their vias would hide them
set hidden {}
foreach layer {M1 M2 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  lappend hidden -display_option [list Layers/$layer false]
}
if {$picture eq "3_place"} {
  # Fine enough that a row of cells spans a pixel
  save_image -resolution 0.15 {*}$hidden $results/3_place.png
} else {
  # About 1000 pixels across, with the signal wiring of every layer
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 1000.0}] $results/final.png
}

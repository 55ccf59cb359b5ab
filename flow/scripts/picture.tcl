source flow/scripts/load.tcl
read_lefs
read_def $results/3_place.def

# Cells, macros and pins only: rails, straps and their vias would hide them
set hidden {}
foreach layer {M1 M2 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  lappend hidden -display_option [list Layers/$layer false]
}
# Fine enough that a row of cells spans a pixel
save_image -resolution 0.15 {*}$hidden $results/3_place.png

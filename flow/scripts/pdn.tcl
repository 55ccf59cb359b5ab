source flow/scripts/load.tcl
load_stage 2_3_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps over the whole core,
# macros included, so that M5 reaches the SRAMs' M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_strap width spacing offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
lassign $m6_strap width spacing offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $m6_strap_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "opc_bridge"} {
  # M7 straps over the whole die join the partitions' M6 straps. The via
  # pitch keeps V6 cuts apart by the deck's spacing.
  lassign $m7_strap width spacing offset
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells opc_slice -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM GRID
set sram_cells [lsort -unique [dict values $macro_masters]]
set sram_cells [lmap cell $sram_cells { expr {$cell in $dense_grid_cells ? [continue] : $cell} }]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# DENSE SRAM GRID
if {[llength $dense_grid_cells]} {
  define_pdn_grid -name dense -voltage_domains CORE -macro -cells $dense_grid_cells -halo [concat $macro_halo $macro_halo]
  add_pdn_stripe -grid dense -layer M5 -width 0.12 -spacing 0.072 -pitch $dense_strap_pitch -offset 0.3
  add_pdn_connect -grid dense -layers {M4 M5}
  add_pdn_connect -grid dense -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn

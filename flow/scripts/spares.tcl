source flow/scripts/load.tcl
load_stage 3_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }
proc microns {value} { ord::dbu_to_microns $value }

# SPARE BUDGET
# Spares take 2% of the standard-cell area, taps left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set kit {
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  AOI22xp33_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set kit_area 0.0
dict for {name count} $kit {
  set master [$db findMaster $name]
  set kit_area [expr {$kit_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set clusters [expr {int(ceil($spare_share * $cell_area / $kit_area))}]

# FREE PLACES
# A place is free when no macro with its halo, blockage or fence covers it.
set covers {}
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend covers [list [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
    [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_free {x y} {
  foreach box $::covers {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# Three in four clusters on an even grid, the rest around the focus logic
set core [$block getCoreArea]
set even [expr {$clusters - $clusters / 4}]
set places {}
set step [expr {sqrt(double([$core dx]) * [$core dy] / ($even * 2.0))}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
    if {[is_free $x $y]} { lappend places [list [expr {int($x)}] [expr {int($y)}]] }
  }
}
set stride [expr {max(1.0, double([llength $places]) / $even)}]
set chosen {}
for {set i 0.0} {[llength $chosen] < $even && int($i) < [llength $places]} {set i [expr {$i + $stride}]} {
  lappend chosen [lindex $places [expr {int($i)}]]
}

set focus {}
foreach inst [$block getInsts] {
  foreach pattern $spare_focus {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} { lappend focus [$inst getLocation]; break }
  }
}
set extra [expr {$clusters - [llength $chosen]}]
if {[llength $focus] > 0} {
  set sum_x 0; set sum_y 0
  foreach location $focus { incr sum_x [lindex $location 0]; incr sum_y [lindex $location 1] }
  set centre_x [expr {$sum_x / [llength $focus]}]
  set centre_y [expr {$sum_y / [llength $focus]}]
  set ring [um 6]
  for {set i 0; set tries 0} {$i < $extra && $tries < 20 * $extra + 20} {incr tries} {
    set angle [expr {$tries * 2.39996}]
    set radius [expr {$ring * sqrt($tries + 1)}]
    set x [expr {int($centre_x + $radius * cos($angle))}]
    set y [expr {int($centre_y + $radius * sin($angle))}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    if {![is_free $x $y]} continue
    lappend chosen [list $x $y]
    incr i
  }
} else {
  puts "spares: no cell matches the focus patterns $spare_focus, so every cluster is on the grid"
  foreach place [lrange $places 0 [expr {$extra - 1}]] { lappend chosen $place }
}

# SPARE CLUSTERS
# Gate inputs and the flop's D are tied low through the cluster's own tie
# cell, routed on M2 and above like every signal, so that a metal change can
# rewire them. Gates and ties are dont_touch. The flop is left free for the
# clock tree and joins a scan chain.
set clock [$block findNet [lindex $clock_ports 0]]
set scan_enable [$block findNet scan_en]
set count 0
foreach place $chosen {
  lassign $place x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${count}_tie]
  set low [odb::dbNet_create $block spare_${count}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set gates [list $tie]
  set index 0
  dict for {name number} $kit {
    for {set copy 0} {$copy < $number} {incr copy} {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${count}_[string tolower [lindex [split $name _] 0]]_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          SI {}
          default { $iterm connect $low }
        }
      }
      $inst setLocation [expr {$x + ($index % 4) * [um 1.08]}] [expr {$y + ($index / 4) * [um 0.27]}]
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} { lappend gates $inst }
      incr index
    }
  }
  foreach inst $gates { $inst setDoNotTouch 1 }
  $low setDoNotTouch 1
  incr count
}
global_connect
puts "spares: $count clusters of [dict size $kit] kinds, [format %.1f [expr {$count * $kit_area}]] um2 against [format %.1f $cell_area] um2 of cells"

save_stage 3_2_spares

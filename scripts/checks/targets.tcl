source flow/scripts/load.tcl

set failures 0
proc verdict {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }

if {[catch {
  read_lefs
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }

  # STANDARD CELLS
  # Fill and decap are no standard-cell area; taps, tree, buffers and spares are.
  set cell_area 0.0
  set logic_cells 0
  set slvt_cells 0
  set spare_area 0.0
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILL* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match spare_* [$inst getName]] && ![string match TIE* $name]} {
      set spare_area [expr {$spare_area + [area $master]}]
      lappend spares $inst
    }
    if {[string match TAPCELL* $name]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  }
  if {$logic_cells == 0} { error "no standard cell in $::env(CHECK_DEF)" }

  # THRESHOLD VOLTAGES
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  verdict slvt_share [expr {$slvt_share <= $::env(CHECK_SLVT_MAX)}] \
    [format "%.1f%% of %d cells (%d SLVT), limit %s%%" $slvt_share $logic_cells $slvt_cells $::env(CHECK_SLVT_MAX)]

  # SPARE CELLS
  set spare_share [expr {100.0 * $spare_area / $cell_area}]
  set spare_flops 0
  set loose {}
  set clock_net [[$block findBTerm core_clk] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach inst $spares {
    set master [$inst getMaster]
    set sequential [string match SDF* [$master getName]]
    if {$sequential} { incr spare_flops }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {$net eq "NULL"} { lappend loose [$inst getName]/$pin; continue }
      if {$sequential && $pin in {CLK SI SE}} {
        # A spare flop sits on a clock leaf and a chain, both behind buffers
        if {$pin eq "SE" && [clock_port $net] ne "scan_en"} { lappend loose [$inst getName]/$pin }
        if {$pin eq "CLK" && [clock_port $net] ne "core_clk"} { lappend loose [$inst getName]/$pin }
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { lappend loose [$inst getName]/$pin }
    }
  }
  verdict spare_share [expr {$spare_share >= $::env(CHECK_SPARE_MIN)}] \
    [format "%.2f%% (%.1f um2 in %d cells, %d of them flops, of %.1f um2), at least %s%%" \
       $spare_share $spare_area [llength $spares] $spare_flops $cell_area $::env(CHECK_SPARE_MIN)]
  verdict spare_inputs [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
    "inputs not tied, or flops off their clock or enable: [llength $loose] [lrange $loose 0 4]"

  # KEEP-OUT ROUTING
  # Signal and clock wires and vias on M1 to M4 inside the monitor keep-out.
  if {$level eq "opc_bridge"} {
    lassign $keepout kx0 ky0 kx1 ky1
    set box [lmap value $keepout { ord::microns_to_dbu $value }]
    lassign $box bx0 by0 bx1 by1
    set inside {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set low_layers {M1 M2 M3 M4}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} continue
        if {[$shape xMax] > $bx0 && [$shape xMin] < $bx1 && [$shape yMax] > $by0 && [$shape yMin] < $by1} {
          dict incr inside [$net getName]
        }
      }
    }
    verdict keepout_routing [expr {[dict size $inside] == 0}] \
      "signal nets with wires or vias on M1 to M4 in the keep-out ($kx0 $ky0 $kx1 $ky1): [dict size $inside] [lrange [dict keys $inside] 0 4]"
  }
} err]} {
  verdict targets 0 "could not run: $err"
}

puts [expr {$failures ? "targets $level: $failures failed" : "targets $level: all passed"}]
exit [expr {$failures ? 1 : 0}]

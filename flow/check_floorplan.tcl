source flow/scripts/load.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail"; incr ::failures }
}
proc um {value} { ord::dbu_to_microns $value }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
# Area of a union of boxes, by compressed coordinates
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap b $boxes { list [lindex $b 0] [lindex $b 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap b $boxes { list [lindex $b 1] [lindex $b 3] }]]]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]; set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]; set y1 [lindex $ys $j+1]
      foreach b $boxes {
        if {[lindex $b 0] <= $x0 && [lindex $b 2] >= $x1 && [lindex $b 1] <= $y0 && [lindex $b 3] >= $y1} {
          set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $total
}
proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

if {[catch {
  read_lefs
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  set die [box_um [$block getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1

  # MACROS BY MASTER
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set index 0
    regexp {(\d+)} [$inst getName] -> index
    dict lappend macros [[$inst getMaster] getName] [list $index $inst]
  }
  dict for {master list} $macros {
    dict set macros $master [lmap entry [lsort -integer -index 0 $list] { lindex $entry 1 }]
  }
  proc orients {master} {
    if {![dict exists $::macros $master]} { return {} }
    lmap inst [dict get $::macros $master] { $inst getOrient }
  }

  # UTILIZATION
  # Cells, taps, buffers and spares over the core less macros, their halos,
  # the keep-out and, at the top, the channels between partitions.
  lassign $macro_halo halo_x halo_y
  set cell_area 0.0
  set blocked_boxes {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend blocked_boxes [clip [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]] $core]
      lappend macro_boxes [list [$inst getName] [box_um [$inst getBBox]]]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$level eq "opc_bridge"} {
    lappend blocked_boxes [clip $keepout $core]
    lassign $slice_size slice_width slice_height
    lappend blocked_boxes [list $die_x0 $slice_height $slice_width [expr {$slice_height + $column_channel}]]
    lappend blocked_boxes [list [expr {$die_x1 - $slice_width}] $slice_height $die_x1 [expr {$slice_height + $column_channel}]]
  }
  set free [expr {[overlap $core $core] - [union_area $blocked_boxes]}]
  set utilization [expr {100.0 * $cell_area / $free}]
  verdict utilization [expr {$utilization <= $utilization_target}] \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2), target at most %d%%" $utilization $cell_area $free $utilization_target]

  # MACROS
  set inside 1
  foreach entry $macro_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} { set inside 0 }
  }
  set overlaps 0
  for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
      if {[overlap [lindex $macro_boxes $i 1] [lindex $macro_boxes $j 1]] > 0} { incr overlaps }
    }
  }
  verdict macros_legal [expr {$inside && $overlaps == 0}] "[llength $macro_boxes] macros, all inside the die: $inside, overlapping pairs: $overlaps"

  if {$level eq "opc_slice"} {
    set expected [dict create fakeram_256x128 {MY R0 MY R0} fakeregfile_64x64 {R0 R0 R0 R0} fakeram7_64x256 {R0}]
  } else {
    set expected [dict create opc_slice {R0 R0 MY MY} fakeram7_64x256 {R0 MY R0 MY}]
  }
  dict for {master wanted} $expected {
    set found [orients $master]
    verdict orientation_$master [expr {$found eq $wanted}] "found {$found}, wanted {$wanted}"
  }

  if {$level eq "opc_bridge"} {
    set slices [dict get $macros opc_slice]
    set channels {}
    foreach {south north} [list [lindex $slices 0] [lindex $slices 1] [lindex $slices 2] [lindex $slices 3]] {
      lappend channels [format %.2f [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]]
    }
    verdict channels [expr {[tcl::mathfunc::max {*}$channels] <= 10.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
      "left and right channels {$channels} um, at most 10"

    # Taps, repeaters and the fenced ring port registers only
    lassign $slice_size slice_width slice_height
    set channel_boxes [list [list $die_x0 $slice_height $slice_width [expr {$slice_height + $column_channel}]] \
      [list [expr {$die_x1 - $slice_width}] $slice_height $die_x1 [expr {$slice_height + $column_channel}]]]
    set strangers {}
    set fenced 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
      set inside 0
      foreach box $channel_boxes { if {[overlap [box_um [$inst getBBox]] $box] > 0} { set inside 1 } }
      if {!$inside} continue
      if {[regexp {^(TAPCELL|FILLER|BUF|INV|HB)} $master]} continue
      if {[$inst getGroup] ne "NULL"} { incr fenced; continue }
      lappend strangers [$inst getName]
    }
    verdict channel_cells [expr {[llength $strangers] == 0 && $fenced > 0}] \
      "ring port registers in the channels: $fenced, other cells: [llength $strangers] [lrange $strangers 0 3]"
  }

  # KEEP-OUT
  if {$level eq "opc_bridge"} {
    set cells_in 0
    foreach inst [$block getInsts] {
      if {[overlap [box_um [$inst getBBox]] $keepout] > 0} { incr cells_in }
    }
    set covered {}
    set wires_in 0
    foreach obstruction [$block getObstructions] {
      set layer [[$obstruction getBBox] getTechLayer]
      if {[overlap [box_um [$obstruction getBBox]] $keepout] >= [overlap $keepout $keepout] - 0.01} {
        lappend covered [$layer getName]
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} continue
          if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4}} continue
          if {[overlap [box_um $shape] $keepout] > 0} { incr wires_in }
        }
      }
    }
    set covered [lsort -unique $covered]
    verdict keepout [expr {$cells_in == 0 && $wires_in == 0 && $covered eq {M1 M2 M3 M4}}] \
      "cells in it: $cells_in, supply wires on M1 to M4 in it: $wires_in, routing obstructions on {$covered}"
  }

  # PINS
  proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        if {abs($x1 - $die_x1) < 0.05} { return [list right [expr {($y0 + $y1) / 2}] $layer] }
        if {abs($x0 - $die_x0) < 0.05} { return [list left [expr {($y0 + $y1) / 2}] $layer] }
        if {abs($y1 - $die_y1) < 0.05} { return [list top [expr {($x0 + $x1) / 2}] $layer] }
        if {abs($y0 - $die_y0) < 0.05} { return [list bottom [expr {($x0 + $x1) / 2}] $layer] }
      }
    }
    return {none 0 none}
  }
  if {$level eq "opc_slice"} {
    set rules [list [list * $pin_edge 0 $die_y1 $pin_layers]]
  } else {
    lassign $slice_size slice_width slice_height
    set spine [list $slice_width [expr {$die_x1 - $slice_width}]]
    set channel [list $slice_height [expr {$slice_height + $column_channel}]]
    set rules [list \
      [list {d2d_* core_clk core_rst_n scan_*} bottom {*}$spine $adapter_layers] \
      [list {mesh_*} top {*}$spine $mesh_layers] \
      [list {ring_in_* ring_clk ring_rst_n} left {*}$channel $ring_layers] \
      [list {ring_out_*} right {*}$channel $ring_layers]]
  }
  set misplaced {}
  set unplaced 0
  set positions [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule {}
    foreach candidate $rules {
      foreach pattern [lindex $candidate 0] { if {[string match $pattern $name]} { set rule $candidate; break } }
      if {$rule ne {}} break
    }
    lassign [pin_side $bterm] side position layer
    if {$side eq "none"} { incr unplaced; continue }
    if {$rule eq {}} { lappend misplaced $name; continue }
    lassign $rule patterns edge low high layers
    if {$side ne $edge || $position < $low || $position > $high || $layer ni $layers} { lappend misplaced $name }
    dict lappend positions "$side $layer" $position
  }
  verdict pin_sides [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
    "[llength [$block getBTerms]] ports, unplaced: $unplaced, off their edge, stretch or layers: [llength $misplaced] [lrange $misplaced 0 4]"

  # Two tracks at least between neighbours on one layer
  set tech [ord::get_db_tech]
  set crowded 0
  dict for {key list} $positions {
    set layer [$tech findLayer [lindex $key 1]]
    set pitch [um [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]]
    set sorted [lsort -real $list]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      if {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]] < 2 * $pitch - 0.001} { incr crowded }
    }
  }
  verdict pin_pitch [expr {$crowded == 0}] "pins closer than two tracks: $crowded"

  # SCAN CHAINS
  # Each chain is traced from its scan_in port through SI and QN (or an
  # inverter) to its scan_out port.
  set plain 0
  set on_chain [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} { incr plain }
    if {[string match SDFH* $name]} { dict set on_chain [$inst getName] 0 }
  }
  set chains {}
  set bad_ends {}
  set broken {}
  set index 0
  while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set length 0
    set last ""
    set through ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      if {"scan_out\[$index\]" in [lmap b [$net getBTerms] { $b getName }]} break
      set next "NULL"
      # Repair may have put buffers or inverters (clock inverters too) into a
      # chain, hold repair a dozen or more in a row
      set frontier [list $net]
      for {set depth 0} {$depth < 32 && $next eq "NULL" && [llength $frontier]} {incr depth} {
        set further {}
        foreach hop $frontier {
          if {"scan_out\[$index\]" in [lmap b [$hop getBTerms] { $b getName }]} { set next $hop; break }
          foreach iterm [$hop getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
              dict incr on_chain [$inst getName]
              incr length
              set last [$inst getName]
              set next [[$inst findITerm QN] getNet]
              break
            }
            if {$master eq "opc_slice" && [string match scan_in* $pin]} {
              set through [$inst getName]
              set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
              break
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
              }
            }
          }
          if {$next ne "NULL"} break
        }
        set frontier $further
      }
      if {$next eq $net} break
      set net $next
    }
    if {$net eq "NULL"} { lappend broken $index }
    if {[string match *stage1* $last]} { lappend bad_ends $index }
    lappend chains [expr {$through ne "" ? "$index:$through" : "$index:$length"}]
    incr index
  }
  set off_chain [llength [lsearch -all [dict values $on_chain] 0]]
  set twice [llength [lsearch -all -regexp [dict values $on_chain] {^[2-9]|^[1-9][0-9]}]]
  set wanted_chains [expr {$level eq "opc_slice" ? $chain_count : $chain_count + 1 + 4 * $slice_chains}]
  verdict scan_chains [expr {$index == $wanted_chains && [llength $broken] == 0}] \
    "$index chains (wanted $wanted_chains), broken: {$broken}, lengths {$chains}"
  verdict scan_flops [expr {$off_chain == 0 && $twice == 0 && $plain == 0}] \
    "[dict size $on_chain] scan flops, off every chain: $off_chain, on two: $twice, plain DFFHQN left: $plain"
  verdict scan_ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer's first stage: {$bad_ends}"

  # ROUTING LAYERS
  set top_layer [expr {$level eq "opc_slice" ? "M6" : "M7"}]
  lassign [split $routing_layers -] low high
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[regexp {^M(\d)$} $layer -> number] && $number > [string index $top_layer 1]} { lappend above $layer }
      }
    }
  }
  verdict routing_layers [expr {$high eq $top_layer && [string index $low 1] >= 1 && [llength $above] == 0}] \
    "signal layers $routing_layers, supply wires above $top_layer: [llength $above]"
} err]} {
  puts "FAIL check_floorplan: could not run: $err"
  exit 1
}

puts [expr {$failures ? "check_floorplan $level: $failures failed" : "check_floorplan $level: all passed"}]
exit [expr {$failures ? 1 : 0}]

source flow/scripts/load.tcl
load_stage 3_2_spares

set block [ord::get_db_block]
set db [ord::get_db]

# Net of a port, made when the netlist left the port open
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Output port on a net of its own, cut from whatever the netlist tied to it.
# Ties, buffers and inverters left driving nothing go with their nets.
proc output_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] == 0} { return $net }
    $bterm disconnect
    # A net that still carries an input port keeps that port's name, or the
    # netlist writer leaves the port unconnected to it
    set others [$net getBTerms]
    if {[llength $others] > 0} {
      set kept [[lindex $others 0] getName]
      if {[$net getName] ne $kept} { $net rename $kept }
    } else {
      $net rename [string map {[ _ ] {}} $name]_unused
    }
    prune $net
  }
  set net [odb::dbNet_create $::block $name]
  $bterm connect $net
  return $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $iterm connect $net
}

# A net that feeds nothing goes, and with it the ties, buffers and inverters
# that drove only that net, back to the first other driver
proc prune {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      lappend drivers $iterm
    }
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
      return
    }
    set inst [[lindex $drivers 0] getInst]
    if {[llength $drivers] > 1 || ![regexp {^(TIE|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Clock port behind a clock pin, through buffers and inverters
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Flops in stitching order: columns of equal count, each walked in bands
# that turn at every end, so that neighbours in a chain are neighbours on the die
proc by_location {flops chains} {
  set band [ord::microns_to_dbu 5.4]
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set size [expr {int(ceil(double([llength $sorted]) / $chains))}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed [lmap entry $column {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      list $inst $row [expr {$row % 2 ? -$x : $x}]
    }]
    lappend result [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
  }
  return $result
}

# A chain must not end on a synchronizer's first stage
proc fix_end {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *stage1* [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# SDFH has QN only, so every flop inverts the shifted data. A chain of odd
# length ends in an inverter and one of even length in a buffer, so that
# what leaves the chain equals what entered it. Either stands beside the
# scan_out pin and drives it, so the long wire from the last flop is on a net
# that repair can buffer.
proc stitch {index chain} {
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block scan_[$inst getName]]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [output_net scan_out\[$index\]]
  set master [expr {[llength $chain] % 2 ? "INVx3_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $::block [$::db findMaster $master] scan_out_driver_$index]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out
  lassign [pin_location scan_out\[$index\]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "chain %2d: %5d flops, %s to %s, ends in %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] $master]
}

# Place inside the core nearest a port's pin
proc pin_location {name} {
  set core [$::block getCoreArea]
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.27])}]
  list $x $y
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_of $inst] $inst
}
dict for {clock members} $flops {
  if {$clock ni $clock_ports} { error "scan: [llength $members] flops on no known clock ($clock), such as [[lindex $members 0] getName]" }
}

# CHAINS
if {$level eq "opc_slice"} {
  set index 0
  foreach chain [by_location [dict get $flops core_clk] $chain_count] {
    stitch $index [fix_end $chain]
    incr index
  }
}

if {$level eq "opc_bridge"} {
  # Chains 0 to 11 pass through the partitions, three each, in instance order
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "opc_slice"} continue
    regexp {(\d+)} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $slices] {
    set slice [lindex $entry 1]
    reconnect [$slice findITerm scan_en] [port_net scan_en]
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
      reconnect [$slice findITerm scan_in\[$chain\]] [port_net scan_in\[$index\]]
      reconnect [$slice findITerm scan_out\[$chain\]] [output_net scan_out\[$index\]]
      puts [format "chain %2d: through %s" $index [$slice getName]]
      incr index
    }
  }
  foreach chain [by_location [dict get $flops core_clk] $chain_count] {
    stitch $index [fix_end $chain]
    incr index
  }
  stitch $ring_chain [fix_end [lindex [by_location [dict get $flops ring_clk] 1] 0]]
}

# The tie that held SI low before stitching serves nothing now
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}
# BUFFERS LEFT DRIVING NOTHING
# Synthesis buffered the top's scan outputs, and the chains through the
# partitions now bypass those buffers. They go, with the nets that fed only them.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(TIE|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
    }
    if {!$loaded} { lappend unloaded $inst }
  }
  if {[llength $unloaded] == 0} break
  foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
  }
}
puts "buffers driving nothing, removed: $removed"
global_connect

save_stage 3_3_stitch

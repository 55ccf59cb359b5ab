source flow/scripts/load.tcl
load_stage 2_4_pdn

# SCAN FLOPS
# Every plain DFFHQN becomes the SDFH of the same drive and threshold. SDFH
# has QN only, like DFFHQN, so the function keeps its polarity; SI is tied
# low here and wired into a chain after global placement. The reset
# synchronizers use DFFASRHQN and stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
[$tie findITerm L] connect $tie_net

# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name, in its own fence group.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set flop [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $flop]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  $scan setDoNotTouch $dont_touch
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}

# CLOCK GATES
# Synthesis ties each gate's test enable low. Joined to scan_en, the gate
# passes the clock in shift, so the registers behind it shift too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

global_connect
puts "scan flops: $swapped"
puts "clock gates on scan_en: $gates"

save_stage 2_5_scan

set block [ord::get_db_block]
set db [ord::get_db]

# Half the logic cells moved to SLVT
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [incr count] % 2} continue
  set slvt [$db findMaster [regsub {_ASAP7_75t_L?R?$} $name _ASAP7_75t_SL]]
  if {$slvt ne "NULL"} { $inst swapMaster $slvt }
}

# Every second spare cell removed, and one input of a spare left open
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
  if {[incr count] % 2} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2xp5_* [$inst getName]]} {
    [$inst findITerm A] disconnect
    break
  }
}

# A signal wire on M2 across the middle of the monitor keep-out
lassign [lmap value $keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
set net [odb::dbNet_create $block keepout_crossing]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {$x0 - 1000}] [expr {($y0 + $y1) / 2 / 18 * 18}]
$encoder addPoint [expr {$x1 + 1000}] [expr {($y0 + $y1) / 2 / 18 * 18}]
$encoder end

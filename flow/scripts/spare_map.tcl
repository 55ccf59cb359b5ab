source flow/scripts/load.tcl
read_db $results/6_final.odb

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# The loads behind a net, through buffers and inverters that repair or the
# tree inserted: a flop's scan input, a scan output port, or other pins
proc final_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 24 && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[final_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
      continue
    }
    lappend loads [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "logic"}]
  }
  foreach bterm [$net getBTerms] {
    lappend loads [expr {[string match scan_out* [$bterm getName]] ? "scan" : "logic"}]
  }
  return $loads
}

# SPARE MAP
# A spare is in use when its output reaches logic, since in revision A every
# spare flop drives only the next scan input or a scan output.
set map [open $results/spare_map.csv w]
puts $map "instance,master,x_um,y_um,orientation,state,output_net"
set counts [dict create]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set state free
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set output_net [$net getName]
    if {"logic" in [final_loads $net]} { set state used }
  }
  lassign [$inst getLocation] x y
  puts $map [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name $master [microns $x] [microns $y] [$inst getOrient] $state $output_net]
  dict incr counts "$master $state"
}
close $map

foreach key [lsort [dict keys $counts]] {
  puts [format "spare_map: %-26s %-4s %5d" {*}$key [dict get $counts $key]]
}

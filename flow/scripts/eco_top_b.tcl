source flow/scripts/load.tcl

# REVISION A
read_corners {SS FF}
read_db $::env(BASE_RESULTS)/6_final.odb
if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} { source $::env(PNR_SETUP) }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports

# CHANGE B OF THE TOP
# Requests and snoops leave the last four shared egress credits to responses.
# The gates were derived by hand from the credit counters (held[0] for
# requests, held[1] for snoops, held[3] shared), whose flops have only QN.
# Each row is the output net, the kind of spare, then input pins and nets. An
# input is a net, a register output (INSTANCE/PIN) or an earlier row's net.
set gates {
  eco_b_req_bit0           {INV   {A u_egress.u_credits.held[0][0]$_SDFF_PP0_/QN}}
  eco_b_req_low_not_three  {NAND2 {A net4899 B eco_b_req_bit0}}
  eco_b_req_bit2_or_3      {NAND2 {A u_egress.u_credits.held[0][2]$_SDFF_PP0_/QN B u_egress.u_credits.held[0][3]$_SDFF_PP0_/QN}}
  eco_b_req_bits2to4_clear {NOR2  {A eco_b_req_bit2_or_3 B _31578_}}
  eco_b_bit1_clear         {NOR2  {A _21177_ B net4899}}
  eco_b_line_bits          {NAND2 {A eco_b_req_bits2to4_clear B eco_b_bit1_clear}}
  eco_b_line_low           {AOI22 {A1 _31641_ A2 eco_b_req_bit0 B1 eco_b_line_bits B2 eco_b_line_bits}}
  eco_b_shared_bit3_or_4   {NAND2 {A u_egress.u_credits.held[3][3]$_SDFF_PP0_/QN B u_egress.u_credits.held[3][4]$_SDFF_PP0_/QN}}
  eco_b_bit5_either        {NAND2 {A u_egress.u_credits.held[3][5]$_SDFF_PP0_/QN B u_egress.u_credits.held[0][5]$_SDFF_PP0_/QN}}
  eco_b_line_high          {NOR2  {A eco_b_shared_bit3_or_4 B eco_b_bit5_either}}
  eco_b_req_ok_line        {AOI22 {A1 _21175_ A2 eco_b_req_low_not_three B1 eco_b_line_high B2 eco_b_line_low}}
  eco_b_req_bit0_only      {NOR2  {A _21176_ B net4899}}
  eco_b_req_ok_single      {NAND2 {A eco_b_req_bit0_only B u_egress.u_credits.held[0][0]$_SDFF_PP0_/QN}}
  eco_b_snp_low            {NAND2 {A u_egress.u_credits.held[1][0]$_SDFF_PP0_/QN B u_egress.u_credits.held[1][1]$_SDFF_PP0_/QN}}
  eco_b_snp_empty          {NOR2  {A eco_b_snp_low B _21168_}}
}

# Load pins that leave a revision A net for a patch net: the request
# channel's single and line credit checks, and the snoop channel's empty-pool
# term, which now also needs a snoop that carries no data
set moves {
  _40063_ B  _21181_ eco_b_req_ok_single
  _40087_ B  _21206_ eco_b_req_ok_line
  _40029_ B1 _21147_ eco_b_snp_empty
}

# The internal nets are names from revision A's synthesis. Each must still
# come from the cell that drove it when the patch was derived, or the
# database is not the one the patch was written for.
set drivers {
  net4899 rebuffer4899  _21175_ _40055_  _21176_ _40056_  _21177_ _40057_
  _31578_ _50403_  _31641_ _50453_  _21168_ _40048_
  _21181_ _40061_  _21206_ _40086_  _21147_ _40027_
}
foreach {name inst} $drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in revision A" }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set found [[$iterm getInst] getName] }
  }
  if {$found ne $inst} { error "eco: net $name is driven by '$found', not $inst" }
}

# SPARE CHOICE
# A spare is free while its output has no net. The gates are placed from the
# outputs back. A gate that drives revision A logic takes the free spare of
# its kind nearest to that load, so that the weak spare drives a short wire.
# Every other gate takes the one nearest to the cells that it connects.
set kinds {INV INVx1_ASAP7_75t_R NAND2 NAND2xp5_ASAP7_75t_R NOR2 NOR2xp33_ASAP7_75t_R AOI22 AOI22xp33_ASAP7_75t_R}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output ne "" && [$output getNet] eq "NULL"} { lappend free $inst }
}

proc input_net {source} {
  global block
  if {[string first / $source] > 0} {
    set inst [$block findInst [file dirname $source]]
    if {$inst eq "NULL"} { error "eco: no instance [file dirname $source]" }
    return [[$inst findITerm [file tail $source]] getNet]
  }
  set net [$block findNet $source]
  if {$net eq "NULL"} { error "eco: no net $source" }
  return $net
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set outputs [dict keys $gates]
set chosen [dict create]
foreach output [lreverse $outputs] {
  lassign [dict get $gates $output] kind pins
  set neighbours {}
  foreach {inst pin old new} $moves {
    if {$new eq $output} { lappend neighbours [$block findInst $inst] }
  }
  if {[llength $neighbours] == 0} {
    dict for {later spare} $chosen {
      if {$output in [lindex [dict get $gates $later] 1]} { lappend neighbours $spare }
    }
    foreach {pin source} $pins {
      if {$source in $outputs} continue
      foreach iterm [[input_net $source] getITerms] {
        if {[$iterm isOutputSignal]} { lappend neighbours [$iterm getInst] }
      }
    }
  }
  lassign [centre $neighbours] x y
  set best ""
  foreach inst $free {
    if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind left for $output" }
  set free [lsearch -all -inline -not -exact $free $best]
  dict set chosen $output $best
}

# REWIRING
# Spares and their tie nets are dont_touch, which holds for the rewiring
# too, so it is lifted around each edit and set again after.
global_route -start_incremental
set touched [dict create]
dict for {output row} $gates {
  lassign $row kind pins
  set inst [dict get $chosen $output]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $output]
  dict set touched $output $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    dict set touched [$tie getName] $tie
    if {[dict exists $chosen $source]} {
      set net [$block findNet $source]
    } else {
      set net [input_net $source]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch 1
  puts [format "eco: %-24s %-5s %-28s %s" $output $kind [$inst getName] $pins]
}
foreach {name pin old new} $moves {
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} { error "eco: $name/$pin is on [[$iterm getNet] getName], not $old" }
  $iterm disconnect
  $iterm connect [$block findNet $new]
  dict set touched $old [$block findNet $old]
  puts "eco: $name/$pin moves from $old to $new"
}
puts "eco: [dict size $chosen] spare gates used, [dict size $touched] nets touched"

# REROUTING
# Only the touched nets lose their wires. The global routes of those nets are
# redone and the router then routes them among the wires of revision A. Vias
# stay inside the M1 pins where they can, so that M1 keeps its shapes.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $reports/eco_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# FINISH
set antennas [check_antennas -report_file $reports/6_antenna.rpt]
puts "antennas: $antennas violations"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  set antennas [check_antennas -report_file $reports/6_antenna.rpt]
  puts "antennas after repair: $antennas violations"
}
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [set file [open $reports/6_final_drc.rpt]]]]]
close $file
puts "router violations: $violations"

save_stage 6_final
write_def $results/final.def
write_verilog $results/final.v

set faults [expr {$violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$faults
write_spef $results/final.spef
read_spef $results/final.spef
report_stage 6_final

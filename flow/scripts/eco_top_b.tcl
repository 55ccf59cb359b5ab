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
# The finder names, by logic function in revision A's netlist, the credit
# counter flops, the pins where the three changed terms enter the rest of the
# logic, the snoop channel's line select and the helper nets that revision A
# happens to have. The gates take the counters, whose flops have only QN,
# that line select and a helper where one was found.
set symbols [dict create]
set polarities [dict create]
set found_moves {}
set drivers {}
set file [open $::env(ECO_B_NETS)]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    register { dict set symbols [lindex $line 1] [lindex $line 2]/[lindex $line 3] }
    net {
      lassign $line - name net source polarity
      dict set polarities $name $polarity
      if {$polarity eq "none"} continue
      dict set symbols $name $net
      lappend drivers $net $source
    }
    move {
      lassign $line - inst pin old source signal polarity
      lappend found_moves $inst $pin $old $signal $polarity
      lappend drivers $old $source
    }
  }
}
close $file

# Each row is the output net, the kind of spare, then input pins and nets. An
# input is a counter bit held[CHANNEL][BIT] (its flop's QN, so the inverted
# bit), a net that the finder named or an earlier row's net. Below, h is
# held[0] (requests), n is held[1] (snoops) and s is held[3] (shared). Only
# the rows that the moved pins need are built.
set rows {
  eco_b_req_bits2to3       {NAND2 {A held[0][2] B held[0][3]}}
  eco_b_req_bits4to5       {NAND2 {A held[0][4] B held[0][5]}}
  eco_b_req_high_clear     {NOR2  {A eco_b_req_bits2to3 B eco_b_req_bits4to5}}
  eco_b_shared_bits2to3    {NAND2 {A held[3][2] B held[3][3]}}
  eco_b_shared_bits4to5    {NAND2 {A held[3][4] B held[3][5]}}
  eco_b_shared_four_clear  {NOR2  {A eco_b_shared_bits2to3 B eco_b_shared_bits4to5}}
  eco_b_both_high          {NAND2 {A eco_b_req_high_clear B eco_b_shared_four_clear}}
  eco_b_both_below_four    {INV   {A eco_b_both_high}}
  eco_b_req_bits0to1       {NAND2 {A held[0][0] B held[0][1]}}
  eco_b_req_bits0to1_clear {INV   {A eco_b_req_bits0to1}}
  eco_b_req_ok_single      {NAND2 {A both_below_four B eco_b_req_bits0to1_clear}}
  eco_b_shared_bits3to4    {NAND2 {A held[3][3] B held[3][4]}}
  eco_b_shared_bit5        {INV   {A held[3][5]}}
  eco_b_shared_high_clear  {NOR2  {A eco_b_shared_bits3to4 B eco_b_shared_bit5}}
  eco_b_line_high          {NAND2 {A eco_b_req_high_clear B eco_b_shared_high_clear}}
  eco_b_req_bits_both      {NOR2  {A held[0][0] B held[0][1]}}
  eco_b_req_line_clear     {NOR2  {A eco_b_line_high B eco_b_req_bits_both}}
  eco_b_low_pair           {NOR2  {A held[0][0] B held[3][0]}}
  eco_b_bit1_either        {NAND2 {A held[0][1] B held[3][1]}}
  eco_b_line_low_clear     {NOR2  {A eco_b_bit1_either B eco_b_low_pair}}
  eco_b_req_ok_line        {AOI22 {A1 eco_b_req_line_clear A2 held[3][2] B1 eco_b_req_line_clear B2 eco_b_line_low_clear}}
  eco_b_snp_bits0to1       {NAND2 {A held[1][0] B held[1][1]}}
  eco_b_snp_empty_low      {NOR2  {A eco_b_snp_bits0to1 B line_select}}
  eco_b_snp_bits2to3       {NAND2 {A held[1][2] B held[1][3]}}
  eco_b_snp_bits4to5       {NAND2 {A held[1][4] B held[1][5]}}
  eco_b_snp_low_clear      {NOR2  {A eco_b_snp_bits0to1 B eco_b_snp_bits2to3}}
  eco_b_snp_high_clear     {NOR2  {A eco_b_snp_bits4to5 B line_select}}
  eco_b_snp_busy           {NAND2 {A eco_b_snp_low_clear B eco_b_snp_high_clear}}
  eco_b_shared_four        {NAND2 {A eco_b_shared_high_clear B held[3][2]}}
  eco_b_snp_empty          {NOR2  {A eco_b_snp_busy B eco_b_shared_four}}
}

# A helper that the finder did not find comes from the rows of the same
# name, and one found inverted goes through an inverter in their place
foreach name {line_select both_below_four} {
  switch [dict get $polarities $name] {
    none { dict set symbols $name eco_b_$name }
    negative {
      set rows [dict merge [list eco_b_$name [list INV [list A [dict get $symbols $name]]]] [dict remove $rows eco_b_$name]]
      dict set symbols $name eco_b_$name
    }
  }
}

# The changed terms: the request channel's single and line checks, and the
# snoop channel's term for no single credit and no line, whole or on top of
# the other pins of its group. A pin that wants the complement gets an
# inverter of its own.
set signals {
  req_single eco_b_req_ok_single req_line eco_b_req_ok_line
  snp_empty eco_b_snp_empty snp_empty_low eco_b_snp_empty_low
}
set moves {}
foreach {inst pin old signal polarity} $found_moves {
  set new [dict get $signals $signal]
  if {$polarity eq "negative"} {
    dict set rows ${new}_n [list INV [list A $new]]
    set new ${new}_n
  }
  lappend moves $inst $pin $old $new
}

set needed {}
foreach {inst pin old new} $moves { lappend needed $new }
foreach output [lreverse [dict keys $rows]] {
  if {$output ni $needed} continue
  foreach {pin source} [lindex [dict get $rows $output] 1] {
    if {[dict exists $symbols $source]} { set source [dict get $symbols $source] }
    if {[dict exists $rows $source] && $source ni $needed} { lappend needed $source }
  }
}
set gates [dict create]
dict for {output row} $rows {
  if {$output ni $needed} continue
  lassign $row kind pins
  set inputs {}
  foreach {pin source} $pins {
    if {[dict exists $symbols $source]} { set source [dict get $symbols $source] }
    lappend inputs $pin $source
  }
  dict set gates $output [list $kind $inputs]
}
if {[dict size $gates] > 30} { error "eco: [dict size $gates] spare gates, more than the 30 that a change may take" }

# The database must hold the netlist that the finder read, so each net that
# it named must still come from the same cell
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

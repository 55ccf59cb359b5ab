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
# that line select and the helpers that were found.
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
# the rows that the moved pins need are built, and a row named after a helper
# gives way to the finder's net.
set rows {
  eco_b_req_bits2to3       {NAND2 {A held[0][2] B held[0][3]}}
  eco_b_req_bits4to5       {NAND2 {A held[0][4] B held[0][5]}}
  eco_b_request_below_four {NOR2  {A eco_b_req_bits2to3 B eco_b_req_bits4to5}}
  eco_b_shared_bits3to4    {NAND2 {A held[3][3] B held[3][4]}}
  eco_b_shared_bit5        {INV   {A held[3][5]}}
  eco_b_shared_below_eight {NOR2  {A eco_b_shared_bits3to4 B shared_bit5}}
  eco_b_shared_four        {NAND2 {A shared_below_eight B held[3][2]}}
  eco_b_shared_below_four  {INV   {A shared_four}}
  eco_b_req_bits0to1       {NAND2 {A held[0][0] B held[0][1]}}
  eco_b_req_low_clear      {INV   {A eco_b_req_bits0to1}}
  eco_b_request_nonzero    {NAND2 {A request_below_four B eco_b_req_low_clear}}
  eco_b_req_single_blocked {NOR2  {A request_nonzero B shared_four}}
  eco_b_req_bits_both      {NOR2  {A held[0][0] B held[0][1]}}
  eco_b_req_bits_not_both  {INV   {A eco_b_req_bits_both}}
  eco_b_request_three      {NAND2 {A request_below_four B eco_b_req_bits_not_both}}
  eco_b_low_pair           {NOR2  {A held[0][0] B held[3][0]}}
  eco_b_bit1_either        {NAND2 {A held[0][1] B held[3][1]}}
  eco_b_line_low_clear     {NOR2  {A eco_b_bit1_either B eco_b_low_pair}}
  eco_b_line_shared_short  {AOI22 {A1 shared_below_eight A2 held[3][2] B1 shared_below_eight B2 eco_b_line_low_clear}}
  eco_b_req_line_blocked   {NOR2  {A request_three B eco_b_line_shared_short}}
  eco_b_snp_bits0to1       {NAND2 {A held[1][0] B held[1][1]}}
  eco_b_snp_empty_low      {NOR2  {A eco_b_snp_bits0to1 B line_select}}
  eco_b_snp_empty_shared   {NOR2  {A shared_four B line_select}}
  eco_b_snp_bits2to3       {NAND2 {A held[1][2] B held[1][3]}}
  eco_b_snp_bits4to5       {NAND2 {A held[1][4] B held[1][5]}}
  eco_b_snp_low_clear      {NOR2  {A eco_b_snp_bits0to1 B eco_b_snp_bits2to3}}
  eco_b_snp_high_clear     {NOR2  {A eco_b_snp_bits4to5 B line_select}}
  eco_b_snp_busy           {NAND2 {A eco_b_snp_low_clear B eco_b_snp_high_clear}}
  eco_b_snp_empty          {NOR2  {A eco_b_snp_busy B shared_four}}
}

# A helper that the finder did not find comes from the row of the same name,
# and one found inverted goes through an inverter in its place
foreach output [dict keys $rows] {
  set name [string range $output [string length eco_b_] end]
  if {![dict exists $symbols $name]} { dict set symbols $name $output }
}
dict for {name polarity} $polarities {
  switch $polarity {
    negative {
      set rows [dict merge [list eco_b_$name [list INV [list A [dict get $symbols $name]]]] [dict remove $rows eco_b_$name]]
      dict set symbols $name eco_b_$name
    }
  }
}

# The changed terms: the request channel's single and line checks, and the
# snoop channel's term for no single credit and no line, whole or on top of
# the other pins of its group. Each signal names its net and its complement,
# either of which may be missing. The request terms are built blocked, which
# is one level shallower than the pass form. A pin that wants a form that has
# no net gets an inverter of its own.
set signals {
  req_single        {{} eco_b_req_single_blocked}
  req_single_shared {shared_four shared_below_four}
  req_line          {{} eco_b_req_line_blocked}
  snp_empty         {eco_b_snp_empty {}}
  snp_empty_low     {eco_b_snp_empty_low {}}
  snp_empty_shared  {eco_b_snp_empty_shared {}}
}
set moves {}
foreach {inst pin old signal polarity} $found_moves {
  lassign [dict get $signals $signal] true complement
  if {$polarity eq "negative"} {
    lassign [list $complement $true eco_b_${signal}_n] new other name
  } else {
    lassign [list $true $complement eco_b_${signal}] new other name
  }
  if {$new eq ""} {
    if {[dict exists $symbols $other]} { set other [dict get $symbols $other] }
    dict set rows $name [list INV [list A $other]]
    set new $name
  } elseif {[dict exists $symbols $new]} {
    set new [dict get $symbols $new]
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
  if {[string map {\\ {}} $found] ne $inst} { error "eco: net $name is driven by '$found', not $inst" }
}

# SPARE CHOICE
# A spare is free while its output has no net. The line select arrives late
# from the mesh snoop queue, so the gates on its path are placed from the
# outputs back: one that drives revision A logic takes the free spare of its
# kind nearest to that load, and every other the one nearest to the cells
# that it connects. The other gates take only the counters and revision A's
# counter logic, which settle early, and stand beside those cells. A weak
# spare is slow on a long wire, so where such a gate must reach revision A
# logic or the line select's path more than 15 um away, a buffer spare beside
# it drives that wire.
set kinds {
  INV INVx1_ASAP7_75t_R NAND2 NAND2xp5_ASAP7_75t_R NOR2 NOR2xp33_ASAP7_75t_R
  AOI22 AOI22xp33_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R
}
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

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc take_spare {kind insts output} {
  global free kinds
  lassign [centre $insts] x y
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
  return $best
}

proc drivers {source} {
  set insts {}
  foreach iterm [[input_net $source] getITerms] {
    if {[$iterm isOutputSignal]} { lappend insts [$iterm getInst] }
  }
  return $insts
}

set outputs [dict keys $gates]
set late [list [dict get $symbols line_select]]
foreach output $outputs {
  foreach {pin source} [lindex [dict get $gates $output] 1] {
    if {$source in $late} { lappend late $output }
  }
}

set chosen [dict create]
foreach output [lreverse $outputs] {
  if {$output ni $late} continue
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
      if {$source ni $outputs} { lappend neighbours {*}[drivers $source] }
    }
  }
  dict set chosen $output [take_spare $kind $neighbours $output]
}

# Early gates, from the last level back. One that drives revision A logic or
# the line select's path takes the free spare nearest to the cells that feed
# the early gates, so that the last levels share the nearest clusters, and
# every other the one nearest to the cells that it connects.
set early {}
set feeders {}
set level [dict create]
foreach output $outputs {
  if {$output in $late} continue
  lappend early $output
  set depth 0
  foreach {pin source} [lindex [dict get $gates $output] 1] {
    if {[dict exists $level $source]} {
      set depth [expr {max($depth, [dict get $level $source])}]
    } else {
      lappend feeders {*}[drivers $source]
    }
  }
  dict set level $output [expr {$depth + 1}]
}
foreach output [lsort -command {apply {{first second} {
  expr {[dict get $::level $second] - [dict get $::level $first]}
}}} $early] {
  lassign [dict get $gates $output] kind pins
  set neighbours {}
  dict for {later row} $gates {
    if {$output in [lindex $row 1] && $later ni $late} { lappend neighbours [dict get $chosen $later] }
  }
  if {[llength $neighbours] == 0} {
    set neighbours $feeders
  } else {
    foreach {pin source} $pins {
      if {$source ni $outputs} { lappend neighbours {*}[drivers $source] }
    }
  }
  dict set chosen $output [take_spare $kind $neighbours $output]
}

# Buffers on the long wires, the last levels first, each listed right after
# its driver
set reach [ord::microns_to_dbu 15]
set buffers [dict create]
set added 0
foreach output [lreverse [dict keys $gates]] {
  if {$output in $late} continue
  set driver [dict get $chosen $output]
  set far {}
  dict for {later row} $gates {
    if {$later ni $late || $output ni [lindex $row 1]} continue
    if {[distance $driver [dict get $chosen $later]] > $reach} { lappend far $later }
  }
  set far_pins {}
  foreach {inst pin old new} $moves {
    if {$new eq $output && [distance $driver [$block findInst $inst]] > $reach} { lappend far_pins $inst/$pin }
  }
  if {[llength $far] == 0 && [llength $far_pins] == 0} continue
  if {[dict size $gates] + $added >= 30} {
    puts "eco: $output drives a long wire without a buffer, which would take the change past 30 gates"
    continue
  }
  incr added
  set buffer ${output}_far
  puts "eco: $buffer drives [join [concat $far $far_pins] {, }]"
  dict set buffers $output $buffer
  dict set chosen $buffer [take_spare BUF [list $driver] $buffer]
  foreach later $far {
    lassign [dict get $gates $later] kind pins
    set pins [lmap item $pins { expr {$item eq $output ? $buffer : $item} }]
    dict set gates $later [list $kind $pins]
  }
  set moves [concat {*}[lmap {inst pin old new} $moves {
    list $inst $pin $old [expr {"$inst/$pin" in $far_pins ? $buffer : $new}]
  }]]
}
set buffered [dict create]
dict for {output row} $gates {
  dict set buffered $output $row
  if {[dict exists $buffers $output]} { dict set buffered [dict get $buffers $output] [list BUF [list A $output]] }
}
set gates $buffered
if {[dict size $gates] > 30} { error "eco: [dict size $gates] spare gates, more than the 30 that a change may take" }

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
  dict set touched $new [$block findNet $new]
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

# Worst paths through each moved pin
set file [open $reports/eco_pins.rpt w]
foreach {inst pin old new} $moves {
  set slacks {}
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -through [get_pins $inst/$pin] -format end -digits 1]
    puts $file "$inst/$pin $side\n$text"
    lappend slacks [expr {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] ? $slack : "none"}]
  }
  puts "eco: $inst/$pin on $new, setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
close $file

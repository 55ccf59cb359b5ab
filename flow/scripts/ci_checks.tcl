source flow/scripts/load.tcl
read_libs SS
read_db $results/$::env(CI_STAGE).odb
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

set problems 0
proc problem {what text} {
  puts "FAIL $what: [string trim $text]"
  incr ::problems
}

# Every constraint must match: a warning while reading is a failure
set mode [file rootname [file tail $::env(CHECK_SDC)]]
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set said [sta::redirect_string_end]
if {$failed} { problem sdc "$mode: $message" }
foreach line [split $said "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { problem sdc "$mode: $line" }
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set said [sta::redirect_string_end]
if {[string trim $said] ne ""} { problem constrained "$mode: [join [lrange [split $said \n] 0 20] \n]" }
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 5
set said [sta::redirect_string_end]
if {[regexp {unconstrained} $said]} { problem constrained "$mode: $said" }

if {$mode ne [file rootname [file tail $::env(FLOW_SDC)]]} {
  puts "ci_checks $level $mode: $problems problems"
  exit [expr {$problems ? 1 : 0}]
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { problem macros "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    problem macros "[$inst getName] lies outside the die"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {min($x1, [$box xMax]) > max($x0, [$box xMin]) && min($y1, [$box yMax]) > max($y0, [$box yMin])} {
      problem macros "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Cells are legalized only in the last stage; before it the macros are what must be legal
set legal_stage [expr {$::env(CI_STAGE) eq "3_place"}]
if {$legal_stage && [catch {check_placement -verbose} message]} { problem placement $message }

# SUPPLIES
foreach net {VDD VSS} {
  set mode_flag [expr {$legal_stage ? "" : "-floorplanning"}]
  if {[catch {check_power_grid -net $net {*}$mode_flag} message]} { problem grid "$net: $message" }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { problem grid "$open supply pins on no net" }

write_def $results/ci_place.def
write_verilog $results/ci_place.v
puts "ci_checks $level $mode: $problems problems"
exit [expr {$problems ? 1 : 0}]

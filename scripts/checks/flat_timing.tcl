# The slice settings name every macro of both levels, so its kit readers
# serve the flat design too.
source flow/scripts/load.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
set summary [open $out.summary w]
set failures 0
proc verdict {name ok detail} {
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $::summary $line
  if {!$ok} { incr ::failures }
}

proc path_line {path} {
  format "%.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Latency of a register's rising clock edge, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

if {[catch {
  # FLAT DESIGN
  read_libs $corner
  read_verilog $::env(CHECK_SLICE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design -hier opc_bridge
  set slices [lsort [lmap cell [get_cells -filter "ref_name == opc_slice" *] { get_full_name $cell }]]
  if {[llength $slices] != 4} { error "found [llength $slices] slice instances: $slices" }

  # CONSTRAINTS AND PARASITICS
  # The constraints are read before the parasitics, so that their loads are
  # timed with the extracted wires.
  set ::clock_tree_built $::env(CHECK_TREE)
  read_sdc $::env(CHECK_SDC)
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    foreach extra $::env(CHECK_EXTRA_SDC) { read_sdc $extra }
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(CHECK_SLICE_SPEF)
  }
  set_thread_count $::env(THREADS)

  with_output_to_variable annotation report_parasitic_annotation
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  if {![info exists unannotated] || ![info exists partial]} { error "unreadable annotation report: $annotation" }
  report_parasitic_annotation -report_unannotated > $out.unannotated

  # WORST PATHS
  set partition_pins [get_pins -of_objects [get_cells $slices]]
  foreach side {max min} check {setup hold} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set crossing [find_timing_paths -path_delay $side -through $partition_pins -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0 || [llength $crossing] == 0} { error "no $check path found" }
    set worst [lindex $worst 0]
    set crossing [lindex $crossing 0]
    verdict ${check}_worst [expr {[get_property $worst slack] >= 0}] [path_line $worst]
    verdict ${check}_crossing [expr {[get_property $crossing slack] >= 0}] [path_line $crossing]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $out.$check.rpt
    report_checks -path_delay $side -through $partition_pins -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $out.${check}_crossing.rpt
  }
  set line "INFO annotation: $unannotated drivers without parasitics, $partial in part, listed in $out.unannotated"
  puts $line
  puts $summary $line

  # CLOCKS AT PARTITION PINS
  # Registers on each side of a slice's data pins, the top's registers that
  # drive or take them and the slice's own, and the skew between the two
  # groups' mean insertion delays. The reset copy and the scan pins are left
  # out, since the reset reaches every register of the slice.
  if {$mode eq "func"} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] { dict set registers [get_full_name [get_cells -of_objects $pin]] $pin }
    set skew_limit $::env(CHECK_SKEW_LIMIT)
    set spread_limit $::env(CHECK_SPREAD_LIMIT)
    foreach slice $slices {
      set inputs [lmap pin [get_pins -filter "direction == input" $slice/*] {
        if {[regexp {/(core_clk|core_rst_n|scan_en|scan_in\[\d+\])$} [get_full_name $pin]]} continue
        set pin
      }]
      set outputs [lmap pin [get_pins -filter "direction == output" $slice/*] {
        if {[regexp {/scan_out\[\d+\]$} [get_full_name $pin]]} continue
        set pin
      }]
      set groups [dict create top {} slice {}]
      foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $inputs -endpoints_only] \
                          [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $registers $name]} continue
        set group [expr {[string match $slice/* $name] ? "slice" : "top"}]
        dict set groups $group $name [dict get $registers $name]
      }
      foreach group {top slice} {
        set pins [dict values [dict get $groups $group]]
        if {[llength $pins] == 0} { error "$slice: no $group register at the partition pins" }
        set arrivals [lmap pin $pins { clock_arrival $pin }]
        lassign [spread $arrivals] mean low high
        dict set stats $group [list $mean $low $high [llength $pins]]
        set detail [format "%d registers, insertion delay mean %.1f ps, from %.1f to %.1f" [llength $pins] $mean $low $high]
        # The slice's own run already holds its port registers to their mean
        if {$group eq "slice"} {
          puts $summary "INFO port_clock_${slice}_slice: $detail"
          continue
        }
        verdict port_clock_spread_${slice}_top [expr {$high - $mean <= $spread_limit && $mean - $low <= $spread_limit}] \
          "$detail, limit $spread_limit ps from the mean"
      }
      set skew [expr {[lindex [dict get $stats slice] 0] - [lindex [dict get $stats top] 0]}]
      verdict port_clock_skew_$slice [expr {abs($skew) <= $skew_limit}] \
        [format "slice registers %.1f ps after the top's, limit %s ps" $skew $skew_limit]
    }
  }
} err]} {
  verdict flat_timing 0 "could not run: $err"
}

close $summary
puts [expr {$failures ? "flat_timing $mode $corner: $failures failed" : "flat_timing $mode $corner: all passed"}]
exit [expr {$failures ? 1 : 0}]

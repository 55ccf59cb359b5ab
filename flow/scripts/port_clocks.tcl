# Slice instances of the top
proc slice_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} continue
    set inst
  }
}

# Clock pins of the top's registers that face each slice, by slice name
proc slice_facing_registers {} {
  set facing [dict create]
  foreach inst [slice_instances] {
    set name [$inst getName]
    set pins [facing_registers [data_pins [get_pins -filter "direction == input" $name/*]] \
      [data_pins [get_pins -filter "direction == output" $name/*]]]
    dict set facing $name [lmap pin $pins {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::block_masters} continue
      set pin
    }]
  }
  return $facing
}

# How far the slice's port registers run ahead of the top's facing registers
# at SS, less the aim
proc slice_clock_gap {name top_mean slice_latency aim} {
  expr {$top_mean - [mean_arrival [get_pins $name/core_clk] SS] - $slice_latency - $aim}
}

# The cell that drives a slice's clock pin
proc slice_clock_driver {inst} {
  foreach iterm [[[$inst findITerm core_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "no driver on the clock pin of [$inst getName]"
}

# Gives the last delay buffer in front of a slice the flavour that brings the
# gap nearest zero
proc trim_slice_clock {inst top_mean slice_latency aim flavours} {
  set last [slice_clock_driver $inst]
  if {![string match slice_clock_delay* [$last getName]]} { return "" }
  set best ""
  foreach cell $flavours {
    $last swapMaster [[ord::get_db] findMaster $cell]
    set left [expr {abs([slice_clock_gap [$inst getName] $top_mean $slice_latency $aim])}]
    if {$best eq "" || $left < [lindex $best 1]} { set best [list $cell $left] }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 0]
}

# Top registers more than `early` ps ahead of the mean of the group that they
# belong to get a delay buffer in front of their clock pins, one for each
# leaf net and at most `group` registers. Returns the number of registers
# delayed.
proc delay_early_registers {facing early cell group} {
  set late_pins [dict create]
  dict for {name pins} $facing {
    set mean [mean_arrival $pins SS]
    foreach pin $pins {
      if {[mean_arrival [list $pin] SS] < $mean - $early} {
        dict lappend late_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
    }
  }
  set count 0
  dict for {net names} $late_pins {
    set names [lsort -unique $names]
    for {set first 0} {$first < [llength $names]} {incr first $group} {
      set some [lrange $names $first [expr {$first + $group - 1}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $some] -buffer_name port_register_delay \
        -net_name port_register_delay
      puts "port clocks: [llength $some] registers on $net delayed"
      incr count [llength $some]
    }
  }
  return $count
}

# The slice's own insertion delay to its port registers, from its views
proc slice_port_latency {} {
  set channel [open [file dirname $::results]/opc_slice/opc_slice_port_latency_SS.txt]
  set latency [string trim [read $channel]]
  close $channel
  return $latency
}

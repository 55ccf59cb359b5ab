set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/settings/$level.tcl

# KIT
proc read_kit {corner} {
  read_lefs
  read_libs $corner
}

proc read_lefs {} {
  global platform results
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [lsort -unique [dict values $::macro_masters]] {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::block_masters {
    read_lef [file dirname $results]/$block/$block.lef
  }
}

# With a scene name the libraries belong to that scene only
proc read_libs {corner {scene ""}} {
  global platform results
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set suffix [dict get {SS SS_nldm TT TT_nldm FF FF_nldm} $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$options [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_2*.lib*] 0]
    }
  }
  foreach macro [lsort -unique [dict values $::macro_masters]] {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty {*}$options [file dirname $results]/$block/${block}_$corner.lib
  }
}

proc read_corners {corners} {
  if {[llength $corners] == 1} {
    read_libs [lindex $corners 0]
    return
  }
  define_corners {*}$corners
  foreach corner $corners { read_libs $corner $corner }
}

# STAGE DATABASE
# From the clock tree on, stages time the slow and the fast corner together
proc load_stage {stage {corners SS}} {
  global results platform
  read_corners $corners
  read_db $results/$stage.odb
  if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} { source $::env(PNR_SETUP) }
  # Behind the tree the port budgets count from the mean clock arrival
  if {[string match {[456]_*} $stage]} { set ::clock_tree_built 1 }
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_thread_count $::env(THREADS)

  # Repair keeps to the cells that synthesis may use, and may also resize
  # the scan flops that the swap made.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
}

# CLOCK ARRIVALS
# Mean arrival of the rising clock edge at the given pins, midway between
# early and late
proc mean_arrival {pins {scene ""}} {
  if {[llength $pins] == 0} { error "no pins to take a clock arrival from" }
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

# Clock pins of the registers next to the given pins, on either side
proc facing_registers {inputs outputs} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin }
  set found [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $inputs -endpoints_only] \
                      [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  dict values $found
}

# Data pins of a partition or of the design, without clock, reset and scan
proc data_pins {pins} {
  lmap pin $pins {
    if {[regexp {(^|/)(core_clk|core_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} continue
    set pin
  }
}

# PORT BUFFERS
# Repair may turn a port's buffer into inverters beside other loads, and
# sign-off wants a buffer between every port and the logic. A port left
# without one gets a buffer of its own beside its pin again. Call it before
# the stage's detailed placement.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $::clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.27])}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    # An output port shares its new net with no other load
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port_net [$bterm getNet]
      set inst [$block findInst [get_full_name $buffer]]
      set before [[$inst findITerm A] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $before
      }
    }
    lappend added [$bterm getName]
  }
  puts "port buffers: [llength $added] added ([join $added {, }])"
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
}

# Clock port behind a net, through buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# STAGE REPORTS
# Slack at each corner, skew and insertion delay of each clock, electrical
# violators and area, in reports/STAGE_*.rpt, with a summary in the log
proc report_stage {stage} {
  global results
  set reports [file join $results reports]
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {input_pin slew capacitance fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  set summary [open $reports/${stage}_summary.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach side {max min} label {setup hold} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
      set worst ""
      foreach {line group slack} [regexp -all -inline {\n(\S+)\s+(-?[0-9.]+)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts $summary [format "%-6s %-5s worst %s ps" $label $corner $worst]
    }
  }
  with_output_to_variable text report_tns
  puts $summary $text
  with_output_to_variable text {report_tns -min}
  puts $summary $text
  with_output_to_variable text report_clock_skew
  puts $summary $text
  with_output_to_variable text {report_clock_skew -hold}
  puts $summary $text
  with_output_to_variable text report_clock_latency
  puts $summary $text
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    set sample [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $pins { set pin }]
    foreach scene [sta::scenes] {
      puts $summary [format "mean arrival %s %s: %.1f ps over %d of %d registers" [get_name $clock] [$scene name] \
        [mean_arrival $sample [$scene name]] [llength $sample] [llength $pins]]
    }
  }
  with_output_to_variable text report_design_area
  puts $summary $text
  close $summary
  puts [read [set file [open $reports/${stage}_summary.rpt]]]
  close $file
}

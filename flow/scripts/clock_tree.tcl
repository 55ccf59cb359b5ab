source flow/scripts/load.tcl
load_stage 3_place {SS FF}
set_routing_layers -signal $routing_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they talk to, and hold repair would pay for
# the gap. Their clock pins are taken off the clock here and hung on the
# register tree once it is built.
set sram_masters [lsort -unique [dict values $macro_masters]]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend sram_pins [$inst getName] [list [[$iterm getMTerm] getName] [clock_port $net]]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $sram_pins] SRAMs taken off the clock before the tree"

# TREE
set_cts_config -apply_ndr none
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# BUFFER AT THE CLOCK PIN
# The tree builder puts a partition's root buffer among its registers. On
# the frozen outline that left 83 um of wire and 15.4 fF behind the slice's
# clock pin (slice-route-10), so that the top's driver, which the slice's
# views do not see, set much of the slice's latency. A buffer of the root's
# size goes beside the pin and drives that wire to the root. The root stays
# where the tree builder balanced it: a root moved to the pin would reach
# the buffers below it over wires of different lengths, which skews a tree
# whose root drives several of them.
if {$level eq "opc_slice"} {
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "clock tree: $port drives [llength $loads] pins, not one root buffer" }
    set root [[lindex $loads 0] getInst]
    set pin_box [$bterm getBBox]
    set root_width [[$root getMaster] getWidth]
    set x [expr {[lindex $core_area 2] - [ord::dbu_to_microns $root_width] - 1.0}]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    insert_buffer -buffer_cell [[$root getMaster] getName] -load_pins [get_pins "[$root getName]/A"] \
      -buffer_name clock_pin_buffer -net_name clock_pin -location [list $x $y]
    puts [format "clock tree: a buffer beside the pin of %s drives root buffer %s" $port [$root getName]]
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer of its clock, so that it is clocked at
# the level of the registers around it.
set leaves {}
set sram_buffers {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$driver eq "" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $driver [clock_port $net] $x $y]
}
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  lassign [lindex $pins 0] pin port
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_port x y
    if {$leaf_port ne $port} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $driver; set best_distance $distance }
  }
  if {$best eq ""} { error "clock tree: no leaf of $port near $name" }
  set parent [[$best findITerm A] getNet]
  foreach entry $pins { [$inst findITerm [lindex $entry 0]] connect $parent }
  set loads [lmap entry $pins { get_pins "$name/[lindex $entry 0]" }]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads -buffer_name sram_clock \
    -net_name sram_clock -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  set buffer_net [[$inst findITerm $pin] getNet]
  set buffer ""
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "clock tree: no buffer drives the clock of $name" }
  dict set sram_buffers $name [list $buffer $best]
  puts [format "clock tree: %s beside leaf %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# SRAM CLOCK BUFFER SIZE
# An SRAM's clock pins load its buffer two to three times as much as a leaf's
# registers load the leaf, so the leaf's own size can clock the SRAM well
# after its neighbours (70 ps on one slice netlist, which hold repair then
# paid for with some 2,000 buffers). Each SRAM's buffer takes the clock
# buffer size that brings the SRAM's clock arrival at SS nearest to that of
# the registers on the leaf beside it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name entry} $sram_buffers {
  lassign $entry buffer leaf
  set inst [$block findInst $name]
  set sram_clock_pins [lmap entry [dict get $sram_pins $name] { get_pins "$name/[lindex $entry 0]" }]
  set leaf_pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend leaf_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  set aim [mean_arrival $leaf_pins SS]
  set best_cell ""
  set best_gap 1e12
  foreach cell [concat $clock_buffers [list $clock_root_buffer]] {
    replace_cell [get_cells [$buffer getName]] $cell
    estimate_parasitics -placement
    set gap [expr {abs([mean_arrival $sram_clock_pins SS] - $aim)}]
    if {$gap < $best_gap} { set best_gap $gap; set best_cell $cell }
  }
  replace_cell [get_cells [$buffer getName]] $best_cell
  estimate_parasitics -placement
  puts [format "clock tree: %s clocked by %s, %.1f ps from the registers on leaf %s at SS" \
    $name $best_cell [expr {[mean_arrival $sram_clock_pins SS] - $aim}] [$leaf getName]]
}

# SLICE CLOCK DELAY
# The tree builder balances a slice by the latest register of its timing
# view, which leaves the slice's port registers well ahead of the top's
# registers that face them, by an amount that changes with the top's gated
# branches. Delay buffers go in front of each slice's clock pin until the
# slice's port registers are slice_clock_aim ps ahead at SS, since the routed
# wires move them later. They stand just past the pin strip, so that they are
# placed in the spine and the long wire from the leaf stays on the leaf
# buffer.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$level eq "opc_bridge"} {
  source flow/scripts/port_clocks.tcl
  set slice_latency [slice_port_latency]
  set facing [slice_facing_registers]
  foreach inst [slice_instances] {
    set name [$inst getName]
    set top_mean [mean_arrival [dict get $facing $name] SS]
    lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {[ord::dbu_to_microns $pin_x] + $side * ($pin_strip + 0.5)}] [ord::dbu_to_microns $pin_y]]

    # Whole buffers while a whole one fits, then a last one of the flavour
    # that lands nearest the aim
    set added 0
    while {$added < $slice_clock_delay_max} {
      set gap [slice_clock_gap $name $top_mean $slice_latency $slice_clock_aim]
      if {$gap < $slice_clock_step / 4} break
      insert_buffer -buffer_cell [lindex $slice_clock_delays 0] -load_pins [get_pins $name/core_clk] \
        -buffer_name slice_clock_delay -net_name slice_clock_delay -location $location
      estimate_parasitics -placement
      incr added
      if {$gap < $slice_clock_step} {
        trim_slice_clock $inst $top_mean $slice_latency $slice_clock_aim $slice_clock_delays
        break
      }
    }
    puts [format "clock tree: %s through %d delay buffers, its port registers %.1f ps ahead of the top's at SS" \
      $name $added [slice_clock_gap $name $top_mean $slice_latency 0]]
  }
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival of the built tree.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT SS AND FF
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts

source flow/scripts/load.tcl
load_stage 2_1_floorplan

# Instances of one master, in the order of the first index in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set index 0
    regexp {(\d+)} [$inst getName] -> index
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Registers behind a port: for an input the flops that it reaches through at
# most two gates, for an output the flop that drives it through buffers and
# inverters
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { lappend found $inst; continue }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# Partitions reach the die edge, past the last row, where place_macro refuses them
proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  # An SRAM's pins on M4 land on the tracks only where its y is a whole number
  # of M4 pitches (0.048 um): it is moved up to the next one, or down where that
  # would leave the core.
  if {[[$inst getMaster] getName] ne "opc_slice"} {
    set pitch 0.048
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set snapped [expr {ceil($y / $pitch - 1e-6) * $pitch}]
    if {$snapped + $height > [lindex $::core_area 3] + 1e-6} { set snapped [expr {floor($y / $pitch + 1e-6) * $pitch}] }
    set y [format %.3f $snapped]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

lassign $core_area core_x0 core_y0 core_x1 core_y1

if {$level eq "opc_slice"} {
  # DATA ARRAYS
  # Two facing pairs at the west edge. D0 and D2 are mirrored so that each
  # pair's pins face its own channel, which holds the pair's read path.
  set data [macros_of fakeram_256x128]
  lassign [master_size [lindex $data 0]] width
  set x $core_x0
  foreach name $data orient {MY R0 MY R0} gap [list $data_channel 0 $data_channel 0] {
    place_fixed $name $x $core_y0 $orient
    set x [expr {$x + $width + $gap}]
  }

  # TAG ARRAYS
  # Two columns of two, flush with the south edge, pins facing west. The
  # upper one of each column stands a little apart, since its pins must be on
  # the M4 tracks and a gap narrower than the M4 spacing between the two
  # macros' obstructions breaks the rule.
  set tags [macros_of fakeregfile_64x64]
  lassign [master_size [lindex $tags 0]] width height
  foreach name $tags slot {0 1 2 3} {
    set x [lindex $tag_columns [expr {$slot / 2}]]
    place_fixed $name $x [expr {$core_y0 + ($slot % 2) * ($height + $tag_gap)}] R0
  }

  # WRITE-BACK AND FORWARD BUFFER
  set buffer [lindex [macros_of fakeram7_64x256] 0]
  lassign [master_size $buffer] width height
  place_fixed $buffer $buffer_x [expr {$core_y1 - $height}] R0

  # The buffer's 523 pins stand on its west edge at under 0.1 um apart, and
  # cells packed against them left no room for the wires into them. Global
  # placement keeps out of a strip in front of the pins; the taps there stay.
  lassign $macro_halo halo_x
  set strip_x1 [expr {$buffer_x - $halo_x}]
  create_blockage -region [list [expr {$strip_x1 - $buffer_pin_strip}] [expr {$core_y1 - $height}] $strip_x1 $core_y1] -soft
}

if {$level eq "opc_bridge"} {
  # PARTITIONS
  # Left column R0 and right column MY, so that every partition's pins face the spine.
  lassign $slice_size slice_width slice_height
  set slices [macros_of opc_slice]
  set die_x1 [lindex $die_area 2]
  set north_y $north_row_y
  place_fixed [lindex $slices 0] 0 0 R0
  place_fixed [lindex $slices 1] 0 $north_y R0
  place_fixed [lindex $slices 2] [expr {$die_x1 - $slice_width}] 0 MY
  place_fixed [lindex $slices 3] [expr {$die_x1 - $slice_width}] $north_y MY

  # PARTITION PIN STRIPS
  # Every partition pin turns from M4 or M6 onto a vertical layer within a
  # few microns of the partition's edge. Global placement keeps out of a
  # strip along each edge of the spine, so that the turns find free tracks.
  foreach x_range [list [list $slice_width [expr {$slice_width + $pin_strip}]] \
      [list [expr {$die_x1 - $slice_width - $pin_strip}] [expr {$die_x1 - $slice_width}]]] {
    create_blockage -region [list [lindex $x_range 0] $core_y0 [lindex $x_range 1] $core_y1] -soft
  }

  # BEAT QUEUES
  # One column down the centre of the spine, below the band of mesh port registers.
  # Orientations alternate, so that each strip beside the column takes two banks' pins.
  # The queues stand a little apart: where they abutted, the lowest pins of each
  # queue sat one M4 track above the obstruction of the queue below, and the
  # router could not reach them.
  set queues [macros_of fakeram7_64x256]
  lassign [master_size [lindex $queues 0]] width height
  set spine_x0 $slice_width
  set spine_x1 [expr {$die_x1 - $slice_width}]
  set x [expr {round(($spine_x0 + $spine_x1 - $width) / 2 / 0.054) * 0.054}]
  set y [expr {$core_y1 - $queue_top_band - $height}]
  # Global placement keeps out of a strip in front of each queue's 523 pins,
  # as in the slice, so that the wires into them find room.
  lassign $macro_halo halo_x
  set position 0
  foreach name $queues {
    set orient [expr {$position % 2 ? "MY" : "R0"}]
    place_fixed $name $x $y $orient
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$orient eq "R0"} {
      set strip_x1 [expr {$x - $halo_x}]
      create_blockage -region [list [expr {$strip_x1 - $queue_pin_strip}] $y0 $strip_x1 $y1] -soft
    } else {
      set strip_x0 [expr {$x + $width + $halo_x}]
      create_blockage -region [list $strip_x0 $y0 [expr {$strip_x0 + $queue_pin_strip}] $y1] -soft
    }
    set y [expr {$y - $height - $queue_gap}]
    incr position
  }

  # MONITOR KEEP-OUT
  # No cells, and no routing on M1 to M4.
  # Rows under it are cut, so that no tap lands there. The cut rows end a
  # little short of it: where a rail ended 0.022 um from the obstruction, the
  # rail at its top edge broke the M2 end-of-line keep-out rule.
  set blockage [create_blockage -region $keepout]
  set box [lmap value $keepout { ord::microns_to_dbu $value }]
  lassign $box keep_x0 keep_y0 keep_x1 keep_y1
  set tech [ord::get_db_tech]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] {*}$box
  }
  set row_gap [ord::microns_to_dbu $keepout_row_gap]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keep_y0 || [$row_box yMin] >= $keep_y1} continue
    if {[$row_box xMax] <= $keep_x0 || [$row_box xMin] >= $keep_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set name [$row getName]
    set last_x [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($keep_x0 - $row_gap - $row_x) / $site_width}]
    set right_x [expr {$row_x + int(ceil(double($keep_x1 + $row_gap - $row_x) / $site_width)) * $site_width}]
    set right_sites [expr {($last_x - $right_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }

  # CHANNELS BETWEEN PARTITIONS
  # Only the ring's port registers may stand there: those of ring_in are
  # fenced into the left channel and those of ring_out into the right one,
  # and every other cell is kept out.
  set block [ord::get_db_block]
  foreach side {west east} x_range [list [list 0 $slice_width] [list $spine_x1 $die_x1]] patterns {
    {ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}
  } {
    lassign $x_range x0 x1
    set region [odb::dbRegion_create $block channel_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $slice_height $x1 $north_y] { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region ring_ports_$side]
    foreach port [get_ports $patterns] {
      foreach inst [port_registers [$block findBTerm [get_full_name $port]]] { $group addInst $inst }
    }
    puts "ring port registers fenced into the $side channel: [llength [$group getInsts]]"
  }
}

# ROWS AND TAPS
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 2_2_macros

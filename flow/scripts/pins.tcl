source flow/scripts/load.tcl
load_stage 2_2_macros

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

if {$level eq "opc_slice"} {
  # PARTITION PINS
  # Every pin is on the edge that faces the spine, grouped by channel from
  # south to north, buses in bit order.
  set channels {
    {d2d_out_*}
    {snp_in_* snp_retry_*}
    {req_in_*}
    {csr_*}
    {core_clk core_rst_n scan_*}
    {rsp_in_*}
    {dat_in_*}
    {mesh_out_*}
  }
  foreach channel $channels {
    set names [port_names $channel]
    set_io_pin_constraint -pin_names $names -region $pin_edge:*
    set_io_pin_constraint -pin_names $names -group -order
  }
  place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

if {$level eq "opc_bridge"} {
  lassign $slice_size slice_width slice_height
  set spine_x0 $slice_width
  set spine_x1 [expr {[lindex $die_area 2] - $slice_width}]
  set spine "$spine_x0-$spine_x1"
  set channel "$slice_height-$north_row_y"

  # ADAPTER, CLOCK, RESET AND SCAN: south edge of the spine
  set_io_pin_constraint -pin_names [port_names {d2d_* core_clk core_rst_n scan_*}] -region bottom:$spine

  # MESH: north edge of the spine
  set_io_pin_constraint -pin_names [port_names {mesh_*}] -region top:$spine

  # RING: in on the west through the left channel, out on the east through the right one
  set_io_pin_constraint -pin_names [port_names {ring_in_* ring_clk ring_rst_n}] -region left:$channel
  set_io_pin_constraint -pin_names [port_names {ring_out_*}] -region right:$channel

  # STRAPS AT THE NORTH AND SOUTH EDGES
  # The grid is laid after the pins, and its M5 and M7 straps run to the die
  # edge, so pins under a strap pair or its vias shorted to it (bridge-route-3).
  # Each pair, with a margin for the end-of-line rules, is kept free of pins.
  set margin 0.15
  set excluded {}
  foreach strap [list $m5_strap $m7_strap] {
    lassign $strap width spacing offset
    for {set center $offset} {$center - $width / 2 < $spine_x1} {set center [expr {$center + $strap_pitch}]} {
      set x0 [expr {$center - $width / 2 - $margin}]
      set x1 [expr {$center + 1.5 * $width + $spacing + $margin}]
      if {$x1 < $spine_x0} continue
      foreach edge {top bottom} { lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $x0 $x1] }
    }
  }

  # PARTITION CORNERS
  # The partitions' obstructions reach their edges, so a pin at either end of
  # the spine has no free track on one side. Both ends of the south edge left
  # spacing faults on M6 (scan_in[0] and scan_in[10], bridge-route-4). The pin
  # strips stay free of pins at both edges.
  foreach edge {top bottom} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $spine_x0 [expr {$spine_x0 + $pin_strip}]]
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {$spine_x1 - $pin_strip}] $spine_x1]
  }

  place_pins -hor_layers $ring_layers -ver_layers $mesh_layers -min_distance 2 -min_distance_in_tracks {*}$excluded
}

save_stage 2_3_pins

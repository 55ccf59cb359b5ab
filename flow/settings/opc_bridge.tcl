set macro_masters {queue fakeram7_64x256}
set block_masters {opc_slice}

# FLOORPLAN
# The spine is sized from the top's measured cell area (floorplan notes).
set slice_size {142.008 115}
set spine_width 142.02                    ;# whole sites
set column_channel 8.14                   ;# between the two partitions of a column, whole rows
set die_area [list 0 0 [expr {2 * [lindex $slice_size 0] + $spine_width}] [expr {2 * [lindex $slice_size 1] + $column_channel}]]
# The partitions' pins on M4 and M6 meet the top's tracks only where the
# partition's y is a whole number of both pitches (0.192 um), so the north
# row stands 0.068 um lower than the channel alone would put it.
set north_row_y [expr {floor(([lindex $slice_size 1] + $column_channel) / 0.192) * 0.192}]
set core_area $die_area
set macro_halo {1.08 0.54}
set routing_layers M2-M7
set tap_distance 25
set utilization_target 52

# MACROS
set queue_top_band 12.0                   ;# mesh port registers above the beat queues
set pin_strip 3.0                         ;# um of the spine beside each partition edge kept free of cells
set queue_pin_strip 4.0                   ;# um in front of each beat queue's pins kept free of cells
set queue_gap 1.296                       ;# um between stacked queues, whole M4 pitches inside both halos
# The monitor keep-out stands 5 um from the right column, in the spine's lower
# third, with its edges between rails
set keepout_east [expr {[lindex $slice_size 0] + $spine_width - 5.0}]
set keepout [list [expr {$keepout_east - 15.0}] 10.125 $keepout_east 25.125]
set keepout_row_gap 0.05                  ;# um from the cut rows, over the M2 end-of-line keep-out (0.031 um)

# PINS
set mesh_layers {M3 M5 M7}
set adapter_layers {M3 M5 M7}
set ring_layers {M4 M6}

# POWER
set strap_pitch 10.8
set m5_strap {0.12 0.072 0.3}              ;# width, spacing and offset of each pair, um
set m6_strap {0.288 0.096 0.513}
# M7 pairs stand clear of the pin strips at both spine edges and of the
# strips in front of the beat queues' pins (bridge-route-15).
set m7_strap {0.544 0.128 7.48}
set m6_strap_pitch 10.8
set dense_grid_cells {}
set grid_pins M7

# SCAN
set clock_ports {core_clk ring_clk}
set chain_count 7                         ;# core_clk flops of the top
set ring_chain 19
set slice_chains 3

# PLACEMENT
set place_density 0.60
set spare_share 0.025   ;# of placed cell area; the tree and repair add about 20% after it
set spare_focus {*u_egress.u_credits* *u_egress.permit*}   ;# denser spares beside the egress credits and permits

# CLOCK TREE
# LVT buffers, with clock wires estimated on M5 where the tree is routed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25                     ;# ps, within the 30 ps allowed at port registers
set clock_max_slew 60                     ;# ps at SS, so about 40 ps at TT against the 60 ps limit
set clock_cluster_size 24
# A fixed pair of buffers left the slices' port registers 42 to 59 ps (SS)
# ahead of the top's once the top took clock gates, so the flow measures the gap
set slice_clock_delays {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}   ;# slowest first
set slice_clock_step 22                   ;# ps that one RVT buffer adds at SS
set slice_clock_aim 8                     ;# ps ahead of the top's registers at the tree stage
set slice_clock_delay_max 8
set port_register_early 15                ;# ps before the group's mean that gets a delay buffer
set port_register_delay BUFx2_ASAP7_75t_L
# One delay buffer on 24 registers gave 62 ps of clock slew at TT, over the
# 60 ps limit (bridge-signoff-7); 12 keep it near the tree's own
set port_register_group 12

# REPAIR
set setup_margin 10                       ;# ps kept for the routed wires
set hold_margin 10                        ;# ps kept for extraction and the fast corner
# Repair keeps to the limits of slew, load and fanout, without the layout
# tool's own crosstalk buffering. On the routes over and into the partitions
# that buffering added 21,855 buffers at global route (bridge-route-4), and
# the router failed where they piled up at the mouth of the left channel.
set crosstalk_repair 0

# ROUTING
set clock_layers M4-M7
set layer_adjustment 0.0
set route_time_limit 2400                 ;# s; a route still far from clean by then is stopped

set macro_masters {data fakeram_256x128 tag fakeregfile_64x64 buffer fakeram7_64x256}
set block_masters {}

# FLOORPLAN
set die_area {0 0 142.008 115}
set core_area {0 0 140.508 114.75}          ;# 1.5 um at the pin edge for the pins
set macro_halo {1.08 0.54}                ;# rows cut around every macro, x and y
set data_channel 12.0
set routing_layers M2-M6
set tap_distance 25
set utilization_target 53

# MACROS
set buffer_x 100.0                        ;# flush with the north edge, pins facing the tracker to the west
set tag_columns {104.22 122.58}           ;# two columns of two, flush with the south edge
set tag_gap 0.096                         ;# um between the two tags of a column, before the snap to the tracks
set buffer_pin_strip 4.0                  ;# um in front of the buffer's pins

# PINS
set pin_edge right
set pin_layers {M4 M6}

# POWER
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.3}              ;# width, spacing and offset of each pair, um
set m6_strap {0.288 0.096 0.513}
# M6 runs east to west over the macros, where it is the only free layer for
# the buses between the channels and the pin edge, so its straps are sparser.
set m6_strap_pitch 10.8
# Each tag draws its power over M4 stripes across its 8.36 um width, which
# the core's M5 straps cross once or twice, so its supply dropped 1.5%
# (slice-signoff-1). Over the tags the M5 straps are three times as dense.
set dense_grid_cells {fakeregfile_64x64}
set dense_strap_pitch 1.8
set grid_pins M6

# SCAN
set clock_ports {core_clk}
set chain_count 3

# PLACEMENT
set place_density 0.62
set spare_share 0.023                     ;# of placed cell area; the tree and repair add about 10% after it
set spare_focus {*trk* *track* *snp*}     ;# denser spares beside the tracker and snoop control

# CLOCK TREE
# LVT buffers, with clock wires estimated on M5 where the tree is routed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25                     ;# ps, within the 30 ps allowed at port registers
set clock_max_slew 60                     ;# ps at SS, so about 40 ps at TT against the 60 ps limit
set clock_cluster_size 24

# REPAIR
set setup_margin 10                       ;# ps kept for the routed wires
set hold_margin 10                        ;# ps kept for extraction and the fast corner

# ROUTING
set clock_layers M4-M6
set layer_adjustment 0.0
set route_time_limit 2400                 ;# s; a route still far from clean by then is stopped

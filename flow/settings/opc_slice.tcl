set macro_masters {data fakeram_256x128 tag fakeregfile_64x64 buffer fakeram7_64x256}
set block_masters {}

# FLOORPLAN
set die_area {0 0 150 115}
set core_area {0 0 148.5 114.75}          ;# 1.5 um at the pin edge for the pins
set macro_halo {1.08 0.54}                ;# rows cut around every macro, x and y
set data_channel 12.0
set routing_layers M2-M6
set tap_distance 25
set utilization_target 53

# MACROS
set buffer_x 100.0                        ;# flush with the north edge, pins facing the tracker to the west
set tag_columns {104.22 122.58}           ;# two columns of two, flush with the south edge

# PINS
set pin_edge right
set pin_layers {M4 M6}

# POWER
set strap_pitch 5.4
set grid_pins M6

# SCAN
set clock_ports {core_clk}
set chain_count 3

# PLACEMENT
set place_density 0.62
set spare_share 0.02
set spare_focus {*trk* *track* *snp*}     ;# denser spares beside the tracker and snoop control

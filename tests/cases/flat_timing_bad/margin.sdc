# Uncertainty beyond the shift period on both clocks, so that the worst setup
# and hold paths, and those across the partition pins, all fail in every mode.
set_clock_uncertainty -setup 12000 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 12000 [get_clocks {core_clk ring_clk}]

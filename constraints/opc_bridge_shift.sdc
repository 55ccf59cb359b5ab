# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TYPICAL-ONLY MACROS
# The beat-queue view is typical only, so its arcs take 10% instead of 5%.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# scan_en is left free, so that its switch between shift and capture is timed
# to every scan flop and clock gate at the 10 ns shift period. It takes the
# scan budget from core_clk, and reaches the ring_clk registers as a timed
# path into that clock (RING TO CORE CROSSINGS).

# DRIVERS AND LOADS
set adapter_in  [get_ports -filter "direction == input" d2d_*]
set adapter_out [get_ports -filter "direction == output" d2d_*]
set mesh_in  [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $adapter_in [get_ports {core_clk core_rst_n}]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $mesh_in $ring_in [get_ports {ring_clk ring_rst_n scan_en scan_in[*]}]]
set_load 4 $adapter_out
set_load 10 [concat $mesh_out $ring_out [get_ports {scan_out[*]}]]

# SCAN PORTS
# Chain 19 holds the ring_clk flops; every other chain is on core_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inside [at_mean_arrival ring_clk]
set ring_scan_in [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name eq "scan_in[19]" || $name eq "scan_out[19]"} continue
  if {[get_property $port direction] eq "input"} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$inside -max 4000 $ring_scan_in
set_input_delay {*}$inside -min 0 $ring_scan_in
set_output_delay {*}$inside -max 4000 $ring_scan_out
set_output_delay {*}$inside -min 0 $ring_scan_out

# FUNCTIONAL PORTS
# Their budgets are kept in shift too, so that no functional port is left untimed.
set_input_delay {*}$outside -max 470 $adapter_in
set_input_delay {*}$outside -min 0 $adapter_in
set_output_delay {*}$outside -max 470 $adapter_out
set_output_delay {*}$outside -min 0 $adapter_out
set_input_delay {*}$outside -max 590 $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in
set_output_delay {*}$outside -max 590 $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out
set_input_delay {*}$inside -max 4500 $ring_in
set_input_delay {*}$inside -min 0 $ring_in
set_output_delay {*}$inside -max 4500 $ring_out
set_output_delay {*}$inside -min 0 $ring_out

# RESETS
# Both resets are asserted asynchronously and released by their own synchronizer,
# so the assertion needs a bound and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING TO CORE CROSSINGS
# The functional crossings keep their one-period bound, and the chains never
# cross because chain 19 holds every ring_clk flop.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The tester runs both clocks in phase at 10 ns and sets scan_en from their
# edge, so the bound into ring_clk starts at the core_clk registers and
# scan_en is timed into the ring_clk registers and clock gates for setup and
# hold.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]

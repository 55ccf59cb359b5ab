# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
# The ring clock runs at 100 MHz. It is constrained at eight core periods
# (9408 ps), so that the timer finds a common period for the two clocks; at
# 10000 ps it finds none and warns on every path between them, which are
# bounded by the crossing constraints below in any case.
create_clock -name ring_clk -period 9408 [get_ports ring_clk]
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
# Functional operation holds the scan enable low, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# ADAPTER DRIVERS AND LOADS
set adapter_in  [get_ports -filter "direction == input" d2d_*]
set adapter_out [get_ports -filter "direction == output" d2d_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $adapter_in [get_ports {core_clk core_rst_n}]]
set_load 4 $adapter_out

# MESH DRIVERS AND LOADS
set mesh_in  [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $mesh_in
set_load 10 $mesh_out

# RING DRIVERS AND LOADS
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $ring_in [get_ports {ring_clk ring_rst_n}]]
set_load 10 $ring_out

# SCAN DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 10 [get_ports {scan_out[*]}]

# ADAPTER PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 $adapter_in
set_input_delay {*}$outside -min 0 $adapter_in
set_output_delay {*}$outside -max 470 $adapter_out
set_output_delay {*}$outside -min 0 $adapter_out

# MESH PORTS
set_input_delay {*}$outside -max 590 $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in
set_output_delay {*}$outside -max 590 $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

# RING PORTS
set inside [at_mean_arrival ring_clk]
set_input_delay {*}$inside -max 4500 $ring_in
set_input_delay {*}$inside -min 0 $ring_in
set_output_delay {*}$inside -max 4500 $ring_out
set_output_delay {*}$inside -min 0 $ring_out

# SCAN PORTS
# The tester holds the chains still in functional operation, but SI and the
# chain ends are real pins, so they keep the budget of the adapter ports
# beside them. Chain 19 is on ring_clk and takes the ring budget.
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name eq "scan_in[19]" || $name eq "scan_out[19]"} continue
  if {[get_property $port direction] eq "input"} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set_input_delay {*}$outside -max 470 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 470 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$inside -max 4500 [get_ports {scan_in[19]}]
set_input_delay {*}$inside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$inside -max 4500 [get_ports {scan_out[19]}]
set_output_delay {*}$inside -min 0 [get_ports {scan_out[19]}]

# RESETS
# Both resets are asserted asynchronously and released by their own synchronizer,
# so the assertion needs a bound and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING TO CORE CROSSINGS
# The register ring node passes levels through two-flop synchronizers, with the
# words held stable until the acknowledge, so each crossing is bounded to one
# core_clk period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TYPICAL-ONLY MACROS
# The SRAM views are typical only, so their arcs take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# scan_en is left free, so that its switch between shift and capture is timed
# to every scan flop and clock gate at the 10 ns shift period.

# DRIVERS AND LOADS
set data_in  [get_ports -filter "direction == input" {csr_* snp_in_* req_in_* rsp_in_* dat_in_* d2d_out_start* mesh_out_start* core_rst_n}]
set data_out [get_ports -filter "direction == output" {csr_* snp_retry_* req_in_crd d2d_out_* mesh_out_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_in [get_ports {scan_en scan_in[*]}]]
set_load 4 [concat $data_out [get_ports {scan_out[*]}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# SCAN PINS
# Each slice scan pin is wired to a top scan port, so it takes the 4 ns scan
# budget and up to 500 ps of the top's wire across the die: 4500 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# PARTITION PINS
# Their functional budgets are kept in shift, so that no pin is left untimed.
set_input_delay {*}$outside -max 160 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 120 $data_out
set_output_delay {*}$outside -min 0 $data_out

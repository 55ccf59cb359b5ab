# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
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
# Functional operation holds the scan enable low, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every partition pin faces a register of the top across the spine, which drives
# or loads it through one repeater. The timing views are written without the
# clock pin's driver, which would otherwise be counted into every arc.
set data_in  [get_ports -filter "direction == input" {csr_* snp_in_* req_in_* rsp_in_* dat_in_* d2d_out_start* mesh_out_start* core_rst_n}]
set data_out [get_ports -filter "direction == output" {csr_* snp_retry_* req_in_crd d2d_out_* mesh_out_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_in [get_ports {scan_en scan_in[*]}]]
set_load 4 [concat $data_out [get_ports {scan_out[*]}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# PARTITION PINS
# An input leaves a register of the top at the mean clock arrival and crosses
# the spine: clock to QN of the top's SDFHx1 at SS (94 ps with derate), an
# inverter and one repeater over about 40 um (40 ps), and 25 ps for the skew
# between the two levels' trees, so 160 ps.
# An output is taken by a register of the top across the spine: the same
# repeater (50 ps with its wire), the setup of that SDFHx1 (45 ps) and the
# same 25 ps of skew, so 120 ps.
# The hold side takes no credit for the top's clock to output, so -min is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 160 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 120 $data_out
set_output_delay {*}$outside -min 0 $data_out

# SCAN PINS
# The tester holds the chains still in functional operation, but SI and the
# chain ends are real pins, so they keep the partition-pin budget.
set_input_delay {*}$outside -max 160 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 120 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

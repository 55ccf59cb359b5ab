create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay 160 -clock core_clk [get_ports snp_in_address]

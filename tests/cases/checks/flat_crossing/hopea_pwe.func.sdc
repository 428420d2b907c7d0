create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name pclk0 -period 3200 [get_ports pclk0]
create_generated_clock -name txc0 -source [get_ports pclk0] -divide_by 1 [get_ports txc0]
set_propagated_clock [all_clocks]

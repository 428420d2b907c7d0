create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name pclk0 -period 3200 [get_ports pclk0]
set_clock_groups -asynchronous -group core_clk -group pclk0
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 300 -clock core_clk [get_ports {d en}]
set_input_delay 100 -clock pclk0 [get_ports d]

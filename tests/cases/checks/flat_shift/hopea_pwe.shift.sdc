create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk0 -period 10000 [get_ports pclk0]
set_clock_groups -asynchronous -group core_clk -group pclk0
set_propagated_clock [all_clocks]

# the clock gate is open, and scan_mode stops the clock of held
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

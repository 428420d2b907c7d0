# only the crossing from pclk0 is bounded, and the crossing from core_clk is left as a
# single-cycle path with its hold check
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk0] -to [get_clocks core_clk]

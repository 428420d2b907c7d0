# partition crossings
# Read after hopea_pwe.func.sdc or hopea_pwe.shift.sdc when the partitions are timed flat from
# their netlists. With the partitions as timing views these paths lie inside the views, so the
# mode files leave them out.
# The cell FIFO's Gray pointers, the slot count, the line counters and the pclk flag cross
# between core_clk and each pclkN through synchronisers. Their skew is bounded to one core cycle
# and hold is not checked across, in both modes.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk$port]
  set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk$port]
  set_false_path -hold -from [get_clocks pclk$port] -to [get_clocks core_clk]
}

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name pclk -period 3200 [get_ports pclk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 96 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk pclk}]

# txc is forwarded through the lane's own flop and XOR pair, so its edges follow pclk at the pin.
# Its rising edge is traced from the rising pclk edge only and its falling edge from the falling
# one. As a divide-by-one clock it took each edge's early and late latency through different flops.
# It gets that latency only once pclk is propagated.
create_generated_clock -name txc -source [get_ports pclk] -edges {1 2 3} [get_ports txc]
set_clock_uncertainty 10 [get_clocks txc]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# Scan shifting is off, and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are not bypassed outside scan.
set_case_analysis 0 [get_ports scan_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# core_clk interfaces
# Every pin has a flop right behind it, so 160 ps is left inside and the top's wires get the rest.
set core_inputs [get_ports {cb_* enq_* cfg_req cfg_write cfg_addr* cfg_wdata* core_rst_n}]
set core_outputs [get_ports {deq_* cfg_ack cfg_rdata*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 $core_inputs
set_input_delay {*}$outside -min 30 $core_inputs
set_output_delay {*}$outside -max 700 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside -max 267 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 267 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

# pclk scan chain
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 960 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 960 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]

# lane window against txc
set lane [get_ports {txd* txsoc txpar}]
set_output_delay -clock txc -max -70 $lane
set_output_delay -clock txc -min 70 $lane
set_output_delay -clock txc -clock_fall -max -70 -add_delay $lane
set_output_delay -clock txc -clock_fall -min 70 -add_delay $lane

# The window compares each word with the txc edge that the same pclk edge launched,
# so setup moves back to that edge and hold follows it. The lane monitor's assertion
# lane_word_edge holds every word to the pclk edge of its txc edge.
set_multicycle_path -setup 0 -to $lane
set_multicycle_path -hold -1 -to $lane

# A word from one pclk edge is never judged against the txc edge of the other word.
# txc rises with the rising pclk edge (assertion lane_txc_rise, first line) and falls
# with the falling one (lane_txc_fall, second line).
set_false_path -rise_from [get_clocks pclk] -fall_to [get_clocks txc]
set_false_path -fall_from [get_clocks pclk] -rise_to [get_clocks txc]

# crossings
# The cell FIFO, the slot count and the running flag cross through Gray pointers and
# synchronisers. Their skew is bounded to one core cycle and hold is not checked across.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The raw block reset is asserted asynchronously and released through the pclk synchroniser.
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name pclk$port -period 3200 [get_ports pclk$port]
  set_clock_uncertainty -setup 96 [get_clocks pclk$port]
}
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk pclk*}]

# Each txc is forwarded through its partition's flop and XOR pair, so its edges follow pclk at the pin.
# Its rising edge is traced from the rising pclk edge only and its falling edge from the falling
# one. As a divide-by-one clock it took each edge's early and late latency through different arcs.
# It gets that latency only once pclk is propagated.
foreach port {0 1 2 3 4 5 6 7} {
  create_generated_clock -name txc$port -source [get_ports pclk$port] -edges {1 2 3} [get_ports txc$port]
  set_clock_uncertainty 10 [get_clocks txc$port]
}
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
# The SRAM views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# packet stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 578 [get_ports {pkt_valid pkt_sop pkt_eop pkt_data* pkt_bcnt* pkt_pw*}]
set_input_delay {*}$outside -min 0 [get_ports {pkt_valid pkt_sop pkt_eop pkt_data* pkt_bcnt* pkt_pw*}]
set_output_delay {*}$outside -max 578 [get_ports pkt_ready]
set_output_delay {*}$outside -min 0 [get_ports pkt_ready]

# core_clk scan chains, the top's own and each partition's
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set_input_delay {*}$outside -max 267 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 267 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_input_delay {*}$outside -max 1200 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 1200 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]

# lanes
# The window compares each word with the txc edge that the same pclk edge launched,
# so setup moves back to that edge and hold follows it. A word is never judged
# against the txc edge of the other word.
foreach port {0 1 2 3 4 5 6 7} {
  set lane [get_ports "txd$port\[*\] txsoc$port txpar$port"]
  set_output_delay -clock txc$port -max -70 $lane
  set_output_delay -clock txc$port -min 70 $lane
  set_output_delay -clock txc$port -clock_fall -max -70 -add_delay $lane
  set_output_delay -clock txc$port -clock_fall -min 70 -add_delay $lane
  # lane monitor assertion lane_word_edge
  set_multicycle_path -setup 0 -to $lane
  set_multicycle_path -hold -1 -to $lane
  # lane monitor assertions lane_txc_rise (first line) and lane_txc_fall (second line)
  set_false_path -rise_from [get_clocks pclk$port] -fall_to [get_clocks txc$port]
  set_false_path -fall_from [get_clocks pclk$port] -rise_to [get_clocks txc$port]

  set outside [at_mean_arrival pclk$port]
  set chain [expr {3 + 2 * $port}]
  set_input_delay {*}$outside -max 960 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 960 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings
# The AHB request and acknowledge cross through synchronisers with the payload held stable.
# Their skew is bounded to one core cycle and hold is not checked across.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Both resets are asserted asynchronously and released through each domain's synchroniser.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

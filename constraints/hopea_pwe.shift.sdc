# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name pclk$port -period 10000 [get_ports pclk$port]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The synchronised resets are held inactive so that shifting keeps its data.
set_case_analysis 1 [get_ports scan_mode]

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

# core_clk ports
set core_inputs [get_ports {pkt_valid pkt_sop pkt_eop pkt_data* pkt_bcnt* pkt_pw*
  scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
set core_outputs [get_ports {pkt_ready
  scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# hclk ports
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[1]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[1]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 3000 $hclk_inputs
set_input_delay {*}$outside -min 0 $hclk_inputs
set_output_delay {*}$outside -max 3000 $hclk_outputs
set_output_delay {*}$outside -min 0 $hclk_outputs

# pclk ports
# The lanes are plain pclk outputs while shifting, and txc with them.
foreach port {0 1 2 3 4 5 6 7} {
  set chain [expr {3 + 2 * $port}]
  set outside [at_mean_arrival pclk$port]
  set pclk_outputs [get_ports "txd$port\[*\] txsoc$port txpar$port txc$port scan_out\[$chain\]"]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 3000 $pclk_outputs
  set_output_delay {*}$outside -min 0 $pclk_outputs
}

# crossings
# Functional crossings stay bounded while shifting. Chains never cross between domains.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Both resets are asserted asynchronously and released through each domain's synchroniser.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

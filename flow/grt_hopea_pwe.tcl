source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]

# layers
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(TOP_LAYER) $::env(LAYER_ADJUSTMENT)

# global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/6_2_congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_2_congestion_design.rpt

estimate_parasitics -global_routing
source flow/tree_balance.tcl
set report $out/6_2_grt.clock.rpt
file delete $report
set block [ord::get_db_block]
report_tree_balance $report grt
report_clock_slew $report grt

# Buffers are never removed, so that every port keeps its buffer.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set handle [open $report a]
puts $handle "grt: hold repair added [expr {[llength [$block getInsts]] - $cells}] cells"
close $handle
puts "grt: slack after the repairs, on the first routing pass's parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_2_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $out/6_2_route.guide

# The top's detailed route takes most of an hour, so it does not start from a global route
# whose misses point to a broken tree or floorplan (over 150 ps of setup or 30 ps of hold).
# The west-edge scan outputs of the eastern partitions still miss by about 140 ps here and are
# left to the ECO. In the seventh build, hold missed by up to 26.2 ps at FF on ten endpoints
# whose capturing flops sit about 40 ps of wire from their leaf buffer (125 ps of clock slew),
# which the ECO's clock part splits. A stopped stage keeps its database under another name.
# Global routing itself stops on overflow.
# The worst paths of this stage, at both corners, with their clock paths, which show why a
# stopped stage stopped.
set paths $out/6_2_grt.paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "grt: setup %.1f ps, hold %.1f ps at global route" $setup $hold]
if {$setup < -150.0 || $hold < -30.0} {
  write_db $out/6_2_grt.stopped.odb
  error "global route misses timing by too much for detailed routing"
}
write_db $out/6_2_grt.odb

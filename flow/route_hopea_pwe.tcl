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
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_2_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $out/6_2_route.guide
write_db $out/6_2_grt.odb

# The top's detailed route takes most of an hour, so it does not start from a global route
# whose misses point to a broken tree or floorplan (over 150 ps of setup or 20 ps of hold).
# The west-edge scan outputs of the eastern partitions still miss by about 140 ps here and are
# left to the ECO. Global routing itself stops on overflow.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: setup %.1f ps, hold %.1f ps at global route" $setup $hold]
if {$setup < -150.0 || $hold < -20.0} {
  error "global route misses timing by too much for detailed routing"
}

# detailed route
# The first pass over the whole top takes about 45 minutes at 12 threads, so the route stops
# after five passes. The ECO stage routes the nets of any markers left again.
detailed_route -output_drc $out/6_3_route_drc.rpt -output_maze $out/6_3_maze.log -verbose 1 \
  -droute_end_iter 5

# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $out/6_3_antenna.rpt

# names of the tree's own buffers
# The tree script names the trunk, SRAM feed and leaf split buffers like their output nets,
# and some split buffers carry a minus sign. A Verilog reader stops at a cell named like a
# net, and a SPEF reader loses the pins of such cells, so they are renamed ahead of the
# extraction below.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set net [$block findNet $name]
  set new [string map {- minus} $name]
  if {$net eq "NULL" && $new eq $name} {
    continue
  }
  if {$net ne "NULL"} {
    $net rename ${new}_net
  }
  if {$new ne $name} {
    $inst rename $new
  }
  incr renamed
}
puts "route: $renamed clock buffers renamed"

write_db $out/6_3_route.odb

# parasitics for the ECO
# The extractor drops the router's patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_3_route.spef

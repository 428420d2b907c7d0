source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
source flow/lane.tcl
set lane_cells [expr {[[ord::get_db_block] findGroup lane] ne "NULL" ? [lane_masters] : {}}]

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
# Buffers are never removed, so that every port keeps its buffer.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
# Hold repair alone may use the kit's delay cell, which is smaller and slower than a buffer.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_2_congestion_timing.rpt
check_placement -verbose
check_lane $lane_cells

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $out/6_2_route.guide
write_db $out/6_2_grt.odb

# detailed route
detailed_route -output_drc $out/6_3_route_drc.rpt -output_maze $out/6_3_maze.log -verbose 1

# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $out/6_3_antenna.rpt

write_db $out/6_3_route.odb

# parasitics for the ECO
# The extractor drops the router's patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_3_route.spef

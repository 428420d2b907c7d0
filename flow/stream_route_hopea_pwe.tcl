# Top, stream stage, detailed route: the nets that the stream stage changed, on the database that
# it left with them open and their guides in place.
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_5_stream_open.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)
detailed_route -output_drc $out/6_5_stream_drc.rpt -verbose 1 -droute_end_iter 20
write_db $out/6_5_stream.odb

# The extractor drops the router's patches, so it runs only after the database is written.
# The constraints come after the parasitics, as in the repair session.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_5_stream.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_5_stream.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
source flow/stream_inputs.tcl
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "stream: routed again %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_stream_inputs "routed again"

source flow/libraries.tcl
set out $::env(OUT)
set mode $::env(MODE)
read_db $out/5_place.odb
read_sdc constraints/$::env(LEVEL).$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $out/5_place.$mode.rpt

# worst paths by clock
set handle [open $report w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_clocks $clock]] 0]
  if {$path eq ""} {
    puts $handle [format "%-10s no setup path" $clock]
  } else {
    puts $handle [format "%-10s setup slack %8.1f ps  %s -> %s" $clock [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
report_tns -digits 1 >> $report
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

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

# threshold voltage share and picture
if {$mode eq "func"} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set handle [open $report a]
  puts $handle [format "utilisation %.1f%% of a %.0f um2 core" [expr {100.0 * [rsz::utilization]}] \
    [expr {[[[ord::get_db_block] getCoreArea] area] / 1e6}]]
  puts $handle [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $handle
  save_image -width 1200 $out/5_place.png
}

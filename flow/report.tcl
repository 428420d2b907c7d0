source flow/libraries.tcl
set out $::env(OUT)
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come before the constraints, whose port budgets count from the mean clock arrival.
if {[string match 6_final* $stage]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$stage.$::env(MODE).$corner.spef
  read_spef $out/$stage.$::env(MODE).$corner.spef
  file delete $out/$stage.$::env(MODE).$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$stage ne "5_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$::env(LEVEL).$mode.sdc
set report $out/$stage.$mode.[string tolower $corner].rpt

# worst paths by clock
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
if {$stage ne "5_place"} {
  source flow/clock_report.tcl
  report_clock_tree $report
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# threshold voltage share and picture
if {$mode eq "func" && $corner eq "SS"} {
  set counts {L 0 R 0 SL 0}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict incr counts $vt
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    } elseif {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set core [expr {[[[ord::get_db_block] getCoreArea] area] / 1e6}]
  set handle [open $report a]
  puts $handle [format "utilisation %.1f%% of a %.0f um2 core, macros counted, taps and fill left out" [expr {100.0 * $area / $core}] $core]
  puts $handle [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $handle
  save_image -width 1200 $out/$stage.png

  # clock buffers and clock wires alone
  if {$stage ne "5_place"} {
    save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
      -display_option {Nets/Ground false} -display_option {Instances/StdCells/Combinational false} \
      -display_option {Instances/StdCells/Sequential false} $out/${stage}_clock.png
  }
}

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
source flow/lane.tcl
set lane_cells [expr {[[ord::get_db_block] findGroup lane] ne "NULL" ? [lane_masters] : {}}]
foreach corner $corners {
  read_spef -corner $corner $out/6_3_route.spef
}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)

# misses left after routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0} {
  write_db $out/6_4_eco.odb
  exit
}

# pins and places of every signal net, to find the wires that the repair leaves stale
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}
set before [net_pins]

# The routed wires already take their tracks out of the incremental route's capacity (M3 keeps
# about half), so no further adjustment is made. At 0.25 on top, the route overflowed (GRT-0116).
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(TOP_LAYER) 0
global_route -start_incremental

# The clock nets stay as the tree stage built them: buffers on clock wires here balance
# nothing (in the first full pass they raised pclk skew from 39 to 105 ps). The tree stage
# keeps every leaf within 50 um; the count is logged here again.
source flow/clock_report.tcl
file delete $out/6_4_eco.clock.rpt
report_long_clock_nets $out/6_4_eco.clock.rpt 50

# Slew is repaired first. The resizer builds its buffer trees from the guides in the database,
# and those of a net that an earlier repair has changed no longer reach its pins (RSZ-0074).
repair_design -slew_margin $::env(SLEW_MARGIN)

# Buffers are never removed, so that every port keeps its buffer.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
# Hold repair alone may use the kit's delay cell, which is smaller and slower than a buffer.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_lane $lane_cells

set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $out/6_4_congestion.rpt -verbose
detailed_route -output_drc $out/6_4_eco_drc.rpt -verbose 1

write_db $out/6_4_eco.odb

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)

foreach corner $corners {
  read_spef -corner $corner $out/6_3_route.spef
}

proc report_misses {stage} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -scenes SS
}
report_misses extracted

# protected nets
# The tree's clock nets stay as built, like the lane nets that the floorplan already marks.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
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

set cells [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The routed wires already take their tracks out of the incremental route's capacity.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(TOP_LAYER) 0
global_route -start_incremental

# Slew is repaired first, because the resizer builds its buffer trees from the guides in the
# database, and those of a net that an earlier repair has changed no longer reach its pins.
repair_design -slew_margin $::env(SLEW_MARGIN)

# Buffers are never removed, so that every port keeps its buffer.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_misses repaired

# legalise new and resized cells only
set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: [expr {[llength [$block getInsts]] - $cells}] cells added, [expr {[dict size $masters] - [llength $locked]}] resized"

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

# The route stage stops after five passes. The signal nets in its remaining markers are
# routed again here from their guides.
set handle [open $out/6_3_route_drc.rpt]
set markers [regexp -all -inline {net:[^ \n]+} [read $handle]]
close $handle
foreach source [lsort -unique $markers] {
  set net [$block findNet [string range $source 4 end]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] routed again for a route marker"
  }
}
global_route -end_incremental -congestion_report_file $out/6_4_congestion.rpt -verbose

# The detailed route runs in sessions of its own (the ECO route script), so that a route that
# stops on an error starts again with a fresh router. In the third build the router was kept in
# one session after DRT-1231: its next route began with the stopped pass's 1,411 markers and
# ended, five passes later, on the same 1,411, which no later pass changed.
write_db $out/6_4_eco_open.odb

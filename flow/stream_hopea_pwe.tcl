# Top, stream stage: the packet stream inputs' hold buffers fitted on the routed ECO database.
# The ECO repair judges its new buffers and clock cells without their wires: on the eighth build
# it read +4.1 ps of setup at SS where its routed layout read -32.3 ps, on pkt_data[31], whose
# input then had 33.9 ps of hold to spare at FF. Here each pkt_* input is fitted again on the ECO
# route's extracted parasitics, in a session that holds SS and FF: on the eighth build's final
# layout such a session read every pkt_* input's hold 1.5 to 1.6 ps better than a session of the
# sign-off's FF files alone, and its setup 0.5 to 0.6 ps worse than one of the SS files. Hold buffers are cut while hold keeps 10 ps, and an input under
# 6 ps takes SLVT hold buffers up to 10 ps. The changed nets are left open for the stream route;
# with no change the database is written as it was read.
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $out/6_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)
source flow/stream_inputs.tcl

proc report_worst {stage} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "stream: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_worst routed
report_stream_inputs routed

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
    }]]
  }
  return $pins
}
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(TOP_LAYER) 0
global_route -start_incremental
set changes [fit_stream_hold 10.0 6.0 routed]
if {$changes == 0} {
  global_route -end_incremental
  write_db $out/6_5_stream.odb
  exit
}

# legalise new and changed cells only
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
puts "stream: $changed nets to route again"
global_route -end_incremental -congestion_report_file $out/6_5_congestion.rpt -verbose

# The detailed route runs in a session of its own (the stream route script), after the nets with
# wire ends on a pin's M2 shape away from its access points are opened, as in the ECO stage.
write_db $out/6_5_stream_open.odb

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_3_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come before the constraints, whose port budgets count from the register nearest the
# mean clock arrival. With the SDC read first, that register was chosen on wires without delay:
# the fifth build's ECO then saw setup +3.0 ps at SS on the packet stream pin flops, where the
# final report and the sign-off, which read the constraints after the SPEF, saw -23.9 ps.
foreach corner $corners {
  read_spef -corner $corner $out/6_3_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)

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

# pins, places and masters of every signal net, to find the wires that the repair leaves stale
# A resized cell that keeps its place keeps its pin names too, but its pins' shapes change: the
# second ECO of the fifth build compared names and places alone, left the old wires on 206
# resized cells, and its route began with 9,096 markers, mostly M1 and M2 spacing and shorts.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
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

# clock ECO (port registers to the mean, register clock pins under the slew limit)
source flow/eco_clock_hopea_pwe.tcl

# The tree stage's own slew split has already made twins named <driver>_split1 and on. When the
# ECO splits the same driver again, those names are taken: in the eleventh build odb refused the
# instance and the stage stopped on clknet_1_1__leaf__36282_. Here the ECO's twin cells and nets
# take the first name that no cell or net holds, <name>, <name>_eco, <name>_eco2 and on, so a
# twin's net no longer bears its cell's name either. The procedures are replaced in this
# stage alone, since the tree stage reads the same file and a change there would build the tree
# again.
proc free_name {name} {
  set block [ord::get_db_block]
  set free $name
  set count 1
  while {[$block findInst $free] ne "NULL" || [$block findNet $free] ne "NULL"} {
    set free ${name}_eco[expr {$count > 1 ? $count : ""}]
    incr count
  }
  return $free
}
proc eco_clock_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [free_name $name]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc eco_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [free_name $name]]
  $net setSigType CLOCK
  $net setDoNotTouch 1
  return $net
}
balance_port_registers
repair_clock_slew 55.0

# packet stream inputs: hold buffers beyond the need at FF
# The input budgets count from the register nearest the mean clock arrival, with the derates on
# both clock paths and no common path to credit, so each pkt_* input's window between hold at FF
# and setup at SS is narrow (hold plus setup 14.5 to 43 ps on the eighth build's route, in this
# session). A BUFx2 RVT hold buffer gives 12.9 ps at FF and costs 29.0 ps at SS; SLVT gives 9.8
# and costs 18.1 (eighth build's sign-off, derated). The tree stage and global route left five
# or six RVT hold buffers on each pkt_data input (421 in all); the eighth build's ECO moved 27 of
# them to SLVT in its setup repair and then added 48 RVT ones for hold. Its sign-off read 63
# inputs short of setup at SS (pkt_data[31] at -32.3 ps) with 21.4 to 45.5 ps of hold to spare
# at FF.
# Each input's hold buffers are cut, those with the largest delay at SS first, while its hold
# slack in this session stays above the margin, and the RVT ones left move to SLVT while the
# margin allows. The delays are those of the input's worst path at FF and SS in this session;
# the step runs before the repair, with the route's parasitics, and again after it.
source flow/stream_inputs.tcl
fit_stream_hold 20.0 {} before

# Slew is repaired first, because the resizer builds its buffer trees from the guides in the
# database, and those of a net that an earlier repair has changed no longer reach its pins.
repair_design -slew_margin $::env(SLEW_MARGIN)

# routed slew
# The resizer has no parasitics of its own in this session, and falls back to wire load models
# (EST-0027), so it does not see a routed wire whose slew breaks the limit: the fifth build kept
# u_deq_arb.request_vc[34]/D at 324.9 ps against 320 ps, on the wire from a BUFx16f repeater.
# Every load pin whose slew on the route's parasitics comes within the slew margin of the
# Liberty limit at SS takes a buffer of its own, halfway along from the net's driver; the loads
# of one net share it. A net with more than eight such loads is left as it is and named: one
# buffer cannot serve it (a trial on the fifth build's ECO found one with 247 loads between 256
# and 320 ps, within the limit).
proc repair_routed_slew {limit margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set loads {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    dict lappend loads [$net getName] [list $iterm $pin]
  }
  set index 0
  dict for {name iterms} $loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $iterms] > 8} {
      puts "eco: $name: [llength $iterms] load pins within the slew margin, left as they are"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set x 0
    set y 0
    foreach pair $iterms {
      lassign [[lindex $pair 0] getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {($x0 + $x / [llength $iterms]) / 2.0 / $dbu}]
    set y [expr {($y0 + $y / [llength $iterms]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] -location [list $x $y] \
      -load_pins [lmap pair $iterms { lindex $pair 1 }] -buffer_name slew_buffer_[incr index]
    puts "eco: $name: [llength $iterms] load pins behind slew_buffer_$index at [format {%.1f %.1f} $x $y] um"
  }
  return $index
}
puts "eco: [repair_routed_slew 320.0 $::env(SLEW_MARGIN)] slew buffers"

# Buffers are never removed, so that every port keeps its buffer.
# The setup repair leaves the packet stream's input buffers as they are: moving a hold buffer to
# SLVT there cost 3 ps of hold at FF, for which the hold repair then added a whole RVT buffer.
report_stream_inputs repair
set kept [stream_chain_buffers]
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
foreach inst $kept {
  $inst setDoNotTouch 0
}
report_stream_inputs setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_stream_inputs hold
fit_stream_hold 15.0 {} after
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

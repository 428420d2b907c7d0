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

# useful skew
# A top flop whose setup miss after routing is larger than the repair can take back (the cfg
# read path of the third build: prt_ack -> host_rdata, -68.8 ps at SS, captured 80 ps before its
# launch) gets its clock later: a chain of delay buffers, about 24 ps each at SS, goes between
# its tree leaf and its clock pin, one chain per leaf, each flop on the stage that its miss
# needs, and no chain is longer than four stages. A flop is left alone when the paths it
# launches could not take the delay; the hold repair below sees the later clocks.
proc skew_stage {net name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SKEW_BUFFER)] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}
set skew_step 24.0
# Path ends are freed by the next search, so the misses are listed first.
set skew_misses {}
foreach path [find_timing_paths -path_delay max -slack_max -$::env(SKEW_MISS) -group_path_count 100 -endpoint_path_count 1] {
  lappend skew_misses [get_property $path endpoint] [get_property $path slack]
}
set skew_leaves {}
foreach {pin slack} $skew_misses {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}
      || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm CLK] eq "NULL"} {
    puts [format "eco: skew %s setup %.1f ps: not a top flop" [get_full_name $pin] $slack]
    continue
  }
  set inst [$iterm getInst]
  set stages [expr {min(4, int(ceil((-$slack + $::env(SKEW_MARGIN)) / $skew_step)))}]
  set delay [expr {$stages * $skew_step}]
  set launched [find_timing_paths -path_delay max -from [get_cells -of_objects $pin] -group_path_count 1 -sort_by_slack]
  set launch_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e6}]
  set hold_slack [get_property $pin slack_min]
  puts [format "eco: skew %s setup %.1f ps, launched paths %.1f ps, hold %s ps: %d stages" \
    [$inst getName] $slack $launch_slack $hold_slack $stages]
  if {$launch_slack < $delay + $::env(SKEW_MARGIN)} {
    puts "eco: skew [$inst getName] left alone: its own paths have no room"
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend skew_leaves [$leaf getName] [list $inst $stages]
}
set skew_cells 0
dict for {name flops} $skew_leaves {
  set leaf [$block findNet $name]
  set stages [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
  set xs [lmap flop $flops {lindex [[lindex $flop 0] getLocation] 0}]
  set ys [lmap flop $flops {lindex [[lindex $flop 0] getLocation] 1}]
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $leaf setDoNotTouch 0
  set taps [list $leaf]
  set net $leaf
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [skew_stage $net ${name}_skew_$stage $x $y]
    lappend taps $net
    incr skew_cells
  }
  foreach flop $flops {
    lassign $flop inst stage
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [lindex $taps $stage]
  }
  foreach net $taps {
    $net setDoNotTouch 1
  }
  puts "eco: skew chain of $stages on $name for [llength $flops] flops"
}
puts "eco: $skew_cells skew buffers"
report_misses skewed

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

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/5_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# rising core_clk edge at a pin in ps, midway between early and late, or empty off the tree
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# The tree net whose arrival, plus a buffer and the wire from it, comes nearest the target.
# Wires are counted at 0.5 ps/um, which includes the repeaters that a long one gets.
proc nearest_feed {x y target} {
  global tree_nets
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    set error [expr {abs($arrival + 25.0 + 0.5 * $distance - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $net_x $net_y]
    }
  }
  return [lrange $best 1 end]
}

# Hangs the clock pins of one instance on a buffer of their own.
proc hang_on_tree {name pins target} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  lassign [nearest_feed $x $y $target] net net_x net_y
  set buffer_name [string map {. _ [ _ ] _ \\ {}} $name]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BUFFER)] $buffer_name]
  set feed [odb::dbNet_create $block $buffer_name]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net]
  [$buffer findITerm Y] connect $feed
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
  }
  $buffer setLocation [expr {($x + $net_x) / 2}] [expr {($y + $net_y) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer_name
}

# The flops that drive each SRAM are found while it is still clocked.
set starts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pwe_port"} {
    set inputs [get_pins -filter "direction == input" [$inst getName]/*]
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 2000 -endpoint_path_count 4] {
      regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] /CLK clock_pin
      dict set starts [$inst getName] $clock_pin 1
    }
  }
}
dict for {name found} $starts {
  dict set starts $name [dict keys $found]
}

# macros off the tree
# The tree builder would put SRAMs and partitions on its macro tree, far from the flops. Their
# clock pins come off the net here and are hung on the register tree once it is built.
set core_net [[$block findBTerm core_clk] getNet]
set memories {}
set partitions {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pwe_port"} {
    dict lappend partitions [$inst getName] [[$iterm getMTerm] getName]
  } elseif {[$master isBlock]} {
    dict lappend memories [$inst getName] [[$iterm getMTerm] getName]
  } else {
    continue
  }
  $iterm disconnect
}

# tree
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -no_obstruction_aware \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# arrivals on the built tree
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set registers [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
}
set times [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_BUFFER)} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [$inst getName]/Y SS]
  if {$arrival ne ""} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend tree_nets [list [$output getName] $arrival $x $y]
  }
}

# partitions
# Each partition pin is reached earlier than the top's flops by the partition's own insertion,
# taken midway between the shortest and longest clock tree path of its timing view.
set handle [open [lsearch -inline $::env(MACRO_LIBS_SLOW) *pwe_port*]]
set view [read $handle]
close $handle
foreach side {min max} {
  set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  regexp $pattern $view -> insertion($side)
}
set hung {}
dict for {name pins} $partitions {
  set target [expr {$mean - ($insertion(min) + $insertion(max)) / 2}]
  dict set hung $name [list $pins $target [hang_on_tree $name $pins $target]]
}

# memories
# Each SRAM is clocked 40 to 60 ps ahead of the flops that drive it, which covers its 55 ps hold.
set lead 50.0
dict for {name pins} $memories {
  set drivers {}
  foreach start [dict get $starts $name] {
    if {[dict exists $registers $start]} {
      lappend drivers [dict get $registers $start]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $lead}]
  dict set memories $name [list $pins $target]
  dict set hung $name [list $pins $target [hang_on_tree $name $pins $target]]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Two rounds move each buffer that missed its target by more than 10 ps to another tree net,
# aimed as far off the target the other way.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name record} $hung {
    lassign $record pins target buffer_name
    set arrival [clock_arrival $name/[lindex $pins 0] SS]
    if {$arrival eq ""} {
      error "$name/[lindex $pins 0] is not on the core_clk tree"
    }
    set error [expr {$arrival - $target}]
    if {abs($error) <= 10.0} {
      continue
    }
    set buffer [$block findInst $buffer_name]
    lassign [[[$block findInst $name] findITerm [lindex $pins 0]] getAvgXY] found x y
    lassign [nearest_feed $x $y [expr {$target - $error}]] net net_x net_y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $net]
    $buffer setLocation [expr {($x + $net_x) / 2}] [expr {($y + $net_y) / 2}]
    incr moved
  }
  puts "round $round: $moved clock buffers moved"
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
}
report_cts -out_file $out/6_1_cts.cts.rpt

# tree report
# Partition flops are counted from their clock pin plus the insertion range of the view.
set report $out/6_1_cts.clock.rpt
set handle [open $report w]
foreach corner {SS FF} {
  set times [lmap pin [dict keys $registers] { clock_arrival $pin $corner }]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts $handle [format "%s top registers %d, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $early $late]
  if {$corner eq "SS"} {
    dict for {name pins} $partitions {
      set arrival [clock_arrival $name/core_clk SS]
      puts $handle [format "  %-8s pin %6.1f ps, flops from %6.1f to %6.1f ps" $name $arrival \
        [expr {$arrival + $insertion(min)}] [expr {$arrival + $insertion(max)}]]
      set early [expr {min($early, $arrival + $insertion(min))}]
      set late [expr {max($late, $arrival + $insertion(max))}]
    }
    dict for {name record} $memories {
      lassign $record pins target
      set arrival [clock_arrival $name/[lindex $pins 0] SS]
      puts $handle [format "  %-52s %6.1f ps, %5.1f ps ahead of its drivers" $name $arrival [expr {$target + $lead - $arrival}]]
    }
    puts $handle [format "core_clk SS insertion %.1f ps, skew %.1f ps over top and partition flops" $late [expr {$late - $early}]]
  }
}
close $handle

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]

# The lane window is judged one corner at a time, because a txc mixes the corners in a
# session that holds both.
set_false_path -to [get_clocks txc*]

# setup, then hold at SS and FF
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/6_1_cts.odb

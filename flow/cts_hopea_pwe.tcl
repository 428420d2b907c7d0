source flow/libraries.tcl
set out $::env(OUT)
read_db $out/5_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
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

# A clock buffer at x, y (um) on net input, driving a new clock net of its own name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A chain of delay buffers at x, y (um) behind net input, each about delay_step ps at SS. They
# are SLVT like the rest of the tree (an LVT BUFx4 took about 24 ps).
set delay_step 20.0
proc delay_chain {name count x y input} {
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [clock_buffer ${name}_delay_$stage BUFx4_ASAP7_75t_SL $x $y $net]
  }
  return $net
}

proc remove_chain {name} {
  set block [ord::get_db_block]
  set stage 1
  while {[set inst [$block findInst ${name}_delay_$stage]] ne "NULL"} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr stage
  }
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
# clock pins come off the net here. SRAMs are hung on the register tree once it is built, and
# the partitions get a trunk of their own.
set core_net [[$block findBTerm core_clk] getNet]
set memories {}
set partitions {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pwe_port"} {
    dict set partitions [$inst getName] [$iterm getMTerm]
  } elseif {[$master isBlock]} {
    dict lappend memories [$inst getName] [[$iterm getMTerm] getName]
  } else {
    continue
  }
  $iterm disconnect
}

# common root
# One buffered chain runs from the core_clk pin to the centre of the partitions' north edges. Both
# the partition trunk and the register tree start from its end, so that the 310 um from the west
# edge, which is wire-bound, is common to every flop at every corner and only the branches below
# the centre can differ.
set handle [open [lsearch -inline $::env(MACRO_LIBS_SLOW) *pwe_port*]]
set view [read $handle]
close $handle
foreach side {min max} {
  set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  regexp $pattern $view -> insertion($side)
}

# The eight pins stand in one row at equal spacing, so a binary tree along the partitions' north
# edges has the same wire and buffers to every pin. Each leaf buffer sits over its pin, which
# keeps the edge at the pin sharp.
set pins {}
foreach name [lsort -dictionary [dict keys $partitions]] {
  set iterm [[$block findInst $name] findITerm [[dict get $partitions $name] getName]]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $pins] != 8} {
  error "[llength $pins] partition clock pins, not 8"
}
set pitch [expr {([lindex $pins 7 1] - [lindex $pins 0 1]) / 7.0}]
set trunk_y [expr {[lindex $pins 0 2] + 3.0}]
set centre [expr {([lindex $pins 0 1] + [lindex $pins 7 1]) / 2.0}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]

# The chain starts at the pin, so the port's driver sees only a short wire, and has a buffer
# every 100 um or less, of SLVT buffers, which at SS take 20 ps a stage where LVT took 30. At
# 160 um a stage the far end's slew reached 86 ps at SS (the limit is 60 ps at TT).
set trunk_buffer BUFx16f_ASAP7_75t_SL
set length [expr {abs($centre - $port_x) + abs($trunk_y + 6.0 - $port_y)}]
set stages [expr {max(1, int(ceil($length / 100.0)))}]
set net $core_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage - 1) / $stages}]
  set net [clock_buffer trunk_root_$stage $trunk_buffer [expr {$port_x + 2.0 + ($centre - $port_x - 2.0) * $share}] \
    [expr {$port_y + ($trunk_y + 6.0 - $port_y) * $share}] $net]
}
set junction $net

# The register tree's root buffer stands at the centre beside the trunk's, and every flop and
# clock gate left on core_clk moves to its output.
set regs_root [clock_buffer regs_root $trunk_buffer [expr {$centre + 2.0}] [expr {$trunk_y + 9.0}] $junction]
set moved_sinks 0
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] eq "trunk_root_1"} {
    continue
  }
  $iterm disconnect
  $iterm connect $regs_root
  incr moved_sinks
}
puts "common root: $stages stages to the centre, $moved_sinks sinks on the register root"

# partition trunk
set centre_net [clock_buffer trunk_centre $trunk_buffer $centre [expr {$trunk_y + 6.0}] $junction]
set leaves {}
# The centre reaches each quarter through a buffer halfway, since a 153 um wire to each side
# gave 131 ps of slew at SS.
foreach side {0 1} sign {-1 1} {
  set quarter [expr {$centre + 2 * $sign * $pitch}]
  set half_net [clock_buffer trunk_half_$side $trunk_buffer [expr {$centre + $sign * $pitch}] [expr {$trunk_y + 6.0}] $centre_net]
  set quad [clock_buffer trunk_quarter_$side $trunk_buffer $quarter [expr {$trunk_y + 6.0}] $half_net]
  foreach half {0 1} half_sign {-1 1} {
    set pair_x [expr {$quarter + $half_sign * $pitch}]
    set pair [clock_buffer trunk_pair_${side}_$half $trunk_buffer $pair_x [expr {$trunk_y + 3.0}] $quad]
    foreach leaf {0 1} leaf_sign {-1 1} {
      set index [expr {4 * $side + 2 * $half + $leaf}]
      lassign [lindex $pins $index] name pin_x pin_y
      set leaf_net [clock_buffer ${name}_clock BUFx12_ASAP7_75t_SL [expr {$pin_x - 1.0}] $trunk_y $pair]
      [[$block findInst $name] findITerm [[dict get $partitions $name] getName]] connect $leaf_net
      dict set leaves $name ${name}_clock
    }
  }
}

# clock gates
# Synthesis gives every clock gate as ICGx1, which took 127 ps at SS on the global route to drive
# the root of its branch, and the tree builder then delayed the ungated registers by seven
# buffers to match. Each gate is an ICGx4 in SLVT instead.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock gates: $swapped made ICGx4_ASAP7_75t_SL"

# gate clones
# Six gates drive 249 to 427 registers each, and the tree builder hung a subtree of its own
# below each, so that on the fifth build flat timing found gate clock pins from 361.7 ps, about
# 165 ps ahead of the registers' mean. The skew limit counts gates with registers. A gate with
# more registers than GATE_SINKS is cloned instead, one clone for each group of its registers
# that halving their spread along its longer side leaves at that size, and each clone stands at
# the centre of its group, so that every gate sits one leaf above its registers.
proc sink_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [sink_groups [lrange $points 0 [expr {$half - 1}]] $limit] [sink_groups [lrange $points $half end] $limit]]
}
set cloned 0
set clones 0
if {$::env(GATE_SINKS) > 0} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $::env(GATE_SINKS)} {
      continue
    }
    set points [lmap iterm $sinks { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
    incr cloned
    foreach group [lrange [sink_groups $points $::env(GATE_SINKS)] 1 end] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set clone [odb::dbInst_create $block [$inst getMaster] gate_clone_[incr clones]]
      foreach pin {CLK ENA SE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
      }
      set net [odb::dbNet_create $block gate_clone_${clones}_clock]
      $net setSigType [$output getSigType]
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
    }
  }
}
global_connect
detailed_placement
puts "clock gates: $cloned cloned into $clones more"

# register tree
# The tree builder starts from a clock's source, so core_clk is defined at the register root for
# the build and at its port again afterwards. The builder still balances the gated branches
# against the free ones below that root.
set period [get_property [get_clocks core_clk] period]
delete_clock [get_clocks core_clk]
create_clock -name core_clk -period $period [get_pins regs_root/Y]
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -no_obstruction_aware \
  -repair_clock_nets
delete_clock [get_clocks core_clk]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# leaf slew
# The fifth build's routed leaves put 214 register clock pins over 60 ps at TT (worst 167.4 ps),
# where this stage's estimate had 60 over 80 ps at SS, so the estimate reads the leaves low. Each
# leaf net with a register clock pin over 45 ps at SS here is split among twins of its driver,
# as the ECO does on the routed tree, before the balance steps below measure the arrivals. The
# twins' nets stay open to those steps.
source flow/eco_clock_hopea_pwe.tcl
repair_clock_slew 45.0
foreach net [$block getNets] {
  if {[string match *_split* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
global_connect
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

# The instance that drives a net, and the clock gate or port above it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_of {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set input [$driver findITerm A]
    if {[string match ICG* [[$driver getMaster] getName]] || $input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return port
}

# late branches
# The tree builder left the registers along the partitions' north edges up to 115 ps behind the
# mean, on long wires in the narrow channel. Each clock gate, and each leaf buffer that no
# moved gate drives, whose registers come more than 25 ps after the mean takes a tree net
# under the same gate that arrives that much earlier, counting 0.3 ps/um of wire. The nearest
# net within 60 um that is no later than that is taken, and delay buffers make up the rest.
# Within 100 um, the wires to the moved branches broke the clock slew limit.
set leaf_times {}
set gate_times {}
dict for {pin time} $registers {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  dict lappend leaf_times [[driver_of $net] getName] $time
  set gate [gate_of $net]
  if {$gate ne "port"} {
    dict lappend gate_times $gate $time
  }
}
set feeds_by_gate {}
foreach candidate $tree_nets {
  dict lappend feeds_by_gate [gate_of [$block findNet [lindex $candidate 0]]] $candidate
}
set late {}
dict for {gate times} $gate_times {
  set shift [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  if {$shift > 25.0} {
    dict set late $gate [list CLK $shift]
  }
}
dict for {leaf times} $leaf_times {
  set shift [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  set inst [$block findInst $leaf]
  if {$shift > 25.0 && [$inst findITerm A] ne "NULL" && [gate_of [[$inst findITerm A] getNet]] ni [dict keys $late]} {
    dict set late $leaf [list A $shift]
  }
}
set moved 0
dict for {name record} $late {
  lassign $record pin shift
  set inst [$block findInst $name]
  set input [$inst findITerm $pin]
  set own [[$inst getFirstOutput] getNet]
  set desired [expr {[clock_arrival $name/$pin SS] - $shift}]
  lassign [$input getAvgXY] found x y
  set best {}
  set gate [gate_of [$input getNet]]
  foreach candidate [expr {[dict exists $feeds_by_gate $gate] ? [dict get $feeds_by_gate $gate] : {}}] {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$net eq [$own getName] || $distance > 60.0} {
      continue
    }
    set error [expr {$desired - $arrival - 0.3 * $distance}]
    if {$error > -5.0 && (![llength $best] || $error < [lindex $best 0])} {
      set best [list $error $net]
    }
  }
  if {[llength $best] && [lindex $best 1] ne [[$input getNet] getName]} {
    set output [[$inst getFirstOutput] getMTerm]
    dict set late $name [list $pin $shift [[$input getNet] getName] [clock_arrival $name/[$output getName] SS] [$output getName]]
    $input disconnect
    set chain [string map {. _ [ _ ] _ \\ {}} $name]
    $input connect [delay_chain $chain [expr {int(round([lindex $best 0] / $::delay_step))}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$block findNet [lindex $best 1]]]
    incr moved
  }
}
estimate_parasitics -placement

# The wire estimate is rough, so a move that brought a branch more than 20 ps ahead of the
# mean is taken back.
set reverted 0
dict for {name record} $late {
  lassign $record pin shift old before output
  if {$old eq ""} {
    continue
  }
  if {[clock_arrival $name/$output SS] < $before - $shift - 20.0} {
    set input [[$block findInst $name] findITerm $pin]
    $input disconnect
    remove_chain [string map {. _ [ _ ] _ \\ {}} $name]
    $input connect [$block findNet $old]
    incr reverted
  }
}
puts "late branches: [dict size $late] found, $moved moved, $reverted taken back"
estimate_parasitics -placement

# register balance
# A leaf that the tree builder strung along the spine channel leaves its far registers up to
# 90 ps after the mean. Each register more than 35 ps after the mean moves to the nearest tree
# net under the same gate within 60 um that arrives early enough, and delay buffers make up the
# rest. Registers of one leaf that take the same net share the delay buffers, and a net takes
# three such groups at most, which keeps its edge and its other loads as they were. Then each
# leaf whose registers come more than 35 ps ahead of the mean gets delay buffers ahead of it,
# enough to bring it within 25 ps. This runs once on the bare tree and once more when the SRAMs
# and the partition trunk are in, because their loads move the arrivals again.
proc register_arrivals {} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set registers [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  return $registers
}

proc balance_registers {pass} {
  global block dbu tree_nets
  set registers [register_arrivals]
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set tree_nets [lmap candidate $tree_nets {
    lreplace $candidate 1 1 [clock_arrival [[driver_of [$block findNet [lindex $candidate 0]]] getName]/Y SS]
  }]
  set feeds_by_gate {}
  foreach candidate $tree_nets {
    dict lappend feeds_by_gate [gate_of [$block findNet [lindex $candidate 0]]] $candidate
  }
  set groups {}
  set loads {}
  dict for {pin time} $registers {
    if {$time - $mean <= 35.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set leaf [driver_of [$iterm getNet]]
    set gate [gate_of [$iterm getNet]]
    set best {}
    foreach candidate [expr {[dict exists $feeds_by_gate $gate] ? [dict get $feeds_by_gate $gate] : {}}] {
      lassign $candidate net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set error [expr {$mean + 10.0 - $arrival - 0.3 * $distance - $::delay_step}]
      set full [expr {[dict exists $loads $net] && [dict get $loads $net] >= 3}]
      if {!$full && $distance <= 60.0 && $error > -5.0 && (![llength $best] || $error < [lindex $best 0])} {
        set best [list $error $net]
      }
    }
    if {![llength $best]} {
      continue
    }
    set count [expr {1 + int(round([lindex $best 0] / $::delay_step))}]
    set key [list [lindex $best 1] $count [$leaf getName]]
    if {![dict exists $groups $key]} {
      dict incr loads [lindex $best 1]
    }
    dict lappend groups $key $iterm
  }
  set rehung 0
  set index 0
  dict for {key iterms} $groups {
    lassign $key net count leaf
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
    }
    set chain [string map {. _ [ _ ] _ \\ {} $ _} $leaf]_late${pass}_[incr index]
    set output [delay_chain $chain $count [expr {$x / [llength $iterms] / double($dbu)}] \
      [expr {$y / [llength $iterms] / double($dbu)}] [$block findNet $net]]
    foreach iterm $iterms {
      $iterm connect $output
      incr rehung
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  set registers [register_arrivals]
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaf_times {}
  dict for {pin time} $registers {
    dict lappend leaf_times [[driver_of [[sta::sta_to_db_pin [get_pins $pin]] getNet]] getName] $time
  }
  set padded 0
  dict for {leaf times} $leaf_times {
    set shift [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$shift <= 35.0} {
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    if {$input eq "NULL"} {
      set input [[$block findInst $leaf] findITerm CLK]
    }
    set parent [$input getNet]
    lassign [$input getAvgXY] found x y
    $input disconnect
    set chain [string map {. _ [ _ ] _ \\ {}} $leaf]_early$pass
    $input connect [delay_chain $chain [expr {int(ceil(($shift - 25.0) / $::delay_step))}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $parent]
    incr padded
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "register balance, pass $pass: $rehung late registers moved, $padded early leaves delayed"
}

balance_registers 1

# arrivals once more, for the targets below
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set registers [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
}
set times [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set tree_nets [lmap candidate $tree_nets {
  lreplace $candidate 1 1 [clock_arrival [[driver_of [$block findNet [lindex $candidate 0]]] getName]/Y SS]
}]
puts [format "top registers: mean %.1f ps, from %.1f to %.1f ps" $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# memories
# Each SRAM is clocked 40 to 60 ps ahead of the flops that drive it, which covers its 55 ps hold.
# Its buffer takes the tree net whose arrival, plus the buffer and the wire from it at 0.5 ps/um,
# comes nearest the target without being late. The feeds are upper tree nets, 23 to 125 um from
# the SRAMs in the seventh build, and with the buffer beside the SRAM (or midway) each feed
# carried that wire: the registers below the feeds arrived late with it, up to 594.8 ps on the
# routed tree, and one feed with two such wires reached 253 ps of slew at global route. The
# buffer, and any delay buffers ahead of it, now stand beside the feed's driver, so that the
# tree net carries one short stub and the buffer drives the wire to the SRAM.
proc memory_feeds {x y} {
  global tree_nets dbu block
  set near {}
  set far {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    # the SRAM clocks have no enable, so a net below a clock gate must never feed one
    if {[gate_of [$block findNet $net]] ne "port"} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance <= 80.0} {
      lappend near [list $net [expr {$arrival + 20.0 + 0.5 * $distance}]]
    } else {
      lappend far [list $net [expr {$arrival + 20.0 + 0.5 * $distance}]]
    }
  }
  return [concat $near $far]
}

proc nearest_feed {feeds target bias tried} {
  set best {}
  foreach feed $feeds {
    lassign $feed net estimate
    set error [expr {$estimate + $bias - $target}]
    set error [expr {$error > 0 ? 4.0 * $error : -$error}]
    if {$net ni $tried && (![llength $best] || $error < [lindex $best 0])} {
      set best [list $error $net $estimate]
    }
  }
  return [lrange $best 1 2]
}

# The buffer stands beside the feed's driver.
proc place_memory_buffer {buffer_name name pin} {
  global block dbu
  set buffer [$block findInst $buffer_name]
  lassign [[driver_of [[$buffer findITerm A] getNet]] getLocation] net_x net_y
  set buffer_x [expr {$net_x + 3.0 * $dbu}]
  set buffer_y $net_y
  $buffer setLocation [expr {round($buffer_x)}] [expr {round($buffer_y)}]
  $buffer setPlacementStatus PLACED
}

set lead 50.0
set hung {}
dict for {name pins} $memories {
  set drivers {}
  foreach start [dict get $starts $name] {
    if {[dict exists $registers $start]} {
      lappend drivers [dict get $registers $start]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $lead}]
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set feeds [memory_feeds $x $y]
  lassign [nearest_feed $feeds $target 0.0 {}] net estimate
  set buffer_name [string map {. _ [ _ ] _ \\ {}} $name]_clock
  set feed [clock_buffer $buffer_name $::env(CLOCK_BUFFER) 0 0 [$block findNet $net]]
  place_memory_buffer $buffer_name $name [lindex $pins 0]
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
  }
  dict set hung $name [list $pins $target $buffer_name $feeds]
  dict set trial $name [list $net $estimate]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Every SRAM that misses its target by more than 8 ps corrects the estimate by what it measured
# and takes the feed that then comes nearest, all at once, for three rounds. Each keeps the best
# feed it has seen. A late feed counts four times its error, because an early one can be
# delayed afterwards.
set best {}
set tried {}
foreach round {0 1 2 3} {
  set trying {}
  dict for {name record} $hung {
    lassign $record pins target buffer_name feeds
    lassign [dict get $trial $name] net estimate
    set arrival [clock_arrival $name/[lindex $pins 0] SS]
    set error [expr {$arrival - $target}]
    set error [expr {$error > 0 ? 4.0 * $error : -$error}]
    dict lappend tried $name $net
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $error $net]
    }
    if {[lindex [dict get $best $name] 0] <= 8.0 || $round == 3} {
      continue
    }
    set next [nearest_feed $feeds $target [expr {$arrival - $estimate}] [dict get $tried $name]]
    if {![llength $next]} {
      continue
    }
    dict set trial $name $next
    set input [[$block findInst $buffer_name] findITerm A]
    $input disconnect
    $input connect [$block findNet [lindex $next 0]]
    place_memory_buffer $buffer_name $name [lindex $pins 0]
    lappend trying $name
  }
  puts "memory feeds, round $round: [llength $trying] SRAMs try another feed"
  if {![llength $trying]} {
    break
  }
  estimate_parasitics -placement
}
dict for {name record} $hung {
  set input [[$block findInst [lindex $record 2]] findITerm A]
  $input disconnect
  $input connect [$block findNet [lindex [dict get $best $name] 1]]
  place_memory_buffer [lindex $record 2] $name [lindex $record 0 0]
}
detailed_placement
estimate_parasitics -placement

# memory delays
# Each SRAM then gets delay buffers in front of its own, as many as bring it to its target
# against the present arrivals of its drivers, in two rounds. This too runs once more at the end.
proc tune_memories {} {
  global block dbu hung best chains starts lead
  foreach round {0 1} {
    set changed 0
    set registers [register_arrivals]
    dict for {name record} $hung {
      lassign $record pins target buffer_name
      set drivers [lmap start [dict get $starts $name] { expr {[dict exists $registers $start] ? [dict get $registers $start] : [continue]} }]
      set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $lead}]
      set error [expr {$target - [clock_arrival $name/[lindex $pins 0] SS]}]
      set count [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
      set wanted [expr {max(0, $count + int(round($error / $::delay_step)))}]
      if {abs($error) <= 8.0 || $wanted == $count} {
        continue
      }
      set input [[$block findInst $buffer_name] findITerm A]
      set feed [$block findNet [lindex [dict get $best $name] 1]]
      lassign [$input getAvgXY] found x y
      $input disconnect
      remove_chain $buffer_name
      $input connect [delay_chain $buffer_name $wanted [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed]
      dict set chains $name $wanted
      incr changed
    }
    puts "memory delays, round $round: $changed SRAMs changed"
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

set chains {}
tune_memories

# partition trunk target
# Each partition pin is reached earlier than the top's flops by the partition's own insertion,
# taken midway between the shortest and longest clock tree path of its timing view. On the
# global route the register tree reads later than on this stage's M5 estimate, and the trunk
# less so: 50 and 36 ps in the fifth build, where an allowance of 40 ps left the partition flops
# 23 ps after the top registers at global route, once the trunk's own asymmetry is taken out.
# The trunk is aimed 15 ps later.
set route_allowance 15.0
set trunk_target [expr {$mean - ($insertion(min) + $insertion(max)) / 2 + $route_allowance}]

# trunk arrivals, less the target
proc trunk_errors {} {
  global leaves partitions trunk_target
  set errors {}
  dict for {name buffer} $leaves {
    dict set errors $name [expr {[clock_arrival $name/[[dict get $partitions $name] getName] SS] - $trunk_target}]
  }
  return $errors
}

# An early trunk gets delay buffers at the centre ahead of its first buffer, and a late one puts
# them ahead of the register root instead, which moves the flops, the SRAMs and the target alike.
# One is put in to measure its delay, then as many as that makes up. The register tree takes six
# at most, so that its insertion stays near the limit.
proc add_delays {count where} {
  global delays block centre trunk_y
  set first [expr {$where eq "trunk" ? "trunk_centre" : "regs_root"}]
  for {set added 0} {$added < $count} {incr added} {
    incr delays($where)
    set input [[$block findInst $first] findITerm A]
    set parent [$input getNet]
    $input disconnect
    $input connect [clock_buffer ${where}_delay_$delays($where) $::env(CLOCK_BUFFER) \
      [expr {$centre + ($where eq "trunk" ? -4.0 : 4.0)}] [expr {$trunk_y + 6.0 + $delays($where)}] $parent]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc trunk_mean {} {
  global mean trunk_target insertion registers
  set probe [lindex [dict keys $registers] 0]
  set shift [expr {[clock_arrival $probe SS] - [dict get $registers $probe]}]
  set trunk_target [expr {$mean + $shift - ($insertion(min) + $insertion(max)) / 2 + $::route_allowance}]
  set errors [dict values [trunk_errors]]
  set error [expr {[tcl::mathop::+ {*}$errors] / 8.0}]
  puts [format "trunk: delays %d at the trunk and %d at the register tree, target %.1f ps, mean error %.1f ps, from %.1f to %.1f ps" \
    $::delays(trunk) $::delays(registers) $trunk_target $error [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  return $error
}

array set delays {trunk 0 registers 0}
set error [trunk_mean]
set where [expr {$error < 0 ? "trunk" : "registers"}]
if {abs($error) > 8.0} {
  add_delays 1 $where
  set next [trunk_mean]
  set step [expr {abs($next - $error)}]
  set error $next
  set more [expr {$step > 1.0 ? int(round(abs($error) / $step)) : 0}]
  if {$where eq "registers"} {
    set more [expr {min($more, 5)}]
  }
  if {$more > 0} {
    add_delays $more $where
    set error [trunk_mean]
  }
}

# Each leaf off the mean by more than 4 ps tries every buffer size, all leaves at once, and keeps
# the one that brings it nearest.
set sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set errors [trunk_errors]
set error [expr {[tcl::mathop::+ {*}[dict values $errors]] / 8.0}]
set trims {}
dict for {name buffer_name} $leaves {
  set miss [expr {abs([dict get $errors $name] - $error)}]
  if {$miss > 4.0} {
    dict set trims $name [list $miss [[[$block findInst $buffer_name] getMaster] getName]]
  }
}
if {[dict size $trims]} {
  foreach size $sizes {
    dict for {name trim} $trims {
      [$block findInst [dict get $leaves $name]] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {name trim} $trims {
      set miss [expr {abs([clock_arrival $name/[[dict get $partitions $name] getName] SS] - $trunk_target - $error)}]
      if {$miss < [lindex $trim 0]} {
        dict set trims $name [list $miss $size]
      }
    }
  }
  dict for {name trim} $trims {
    [$block findInst [dict get $leaves $name]] swapMaster [[ord::get_db] findMaster [lindex $trim 1]]
  }
  detailed_placement
  estimate_parasitics -placement
}

balance_registers 2
tune_memories

# The SRAM clocks have no enable, so each must reach core_clk through buffers and inverters alone.
dict for {name pins} $memories {
  set net [[[$block findInst $name] findITerm [lindex $pins 0]] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      error "SRAM $name is clocked through [$driver getName] ([[$driver getMaster] getName])"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[$net getName] ne [$core_net getName]} {
    error "SRAM $name is clocked from [$net getName], not core_clk"
  }
}

# packet stream pin flops
# The pkt_* inputs and pkt_ready count their budgets from the register nearest the mean clock
# arrival, and a hold check compares that register's early clock with the pin flop's late one
# without a common path to credit. In the fifth build, flops 20 ps after the mean missed hold by
# 56 ps at FF on the global route, which repair could not mend. Each pin flop that lies outside
# 28 to 12 ps before the mean moves to the tree net under the same gate within 60 um that, with
# whole delay buffers of about 20 ps behind it, brings it nearest 20 ps before the mean. In the
# fifth build's second tree a target of 25 ps, a step chosen by the net alone, and flops left
# where the register balance had put them (up to 46 ps early) spread the pin flops from 46 to 19
# ps before the mean at SS, outside the 30 ps window. Setup gives up those 20 ps out of the 284
# ps that the budget leaves from the pin to the flop.
# The lockup latches that follow load the leaf nets and move the mean, which spread the sixth
# build's pin flops from 36.8 ps before to 31.0 ps after it at SS. The step runs again once they
# are in, and a delay chain that the second pass leaves without loads is taken out.
source flow/tree_balance.tcl
set stream_chains 0
proc balance_stream_flops {} {
  global block dbu tree_nets stream_chains
  sta::worst_slack_cmd max
  set arrival_of {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrival_of [sta::sta_to_db_pin $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  set times [dict values $arrival_of]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set tree_nets [lmap candidate $tree_nets {
    lreplace $candidate 1 1 [clock_arrival [[driver_of [$block findNet [lindex $candidate 0]]] getName]/Y SS]
  }]
  set feeds_by_gate {}
  foreach candidate $tree_nets {
    dict lappend feeds_by_gate [gate_of [$block findNet [lindex $candidate 0]]] $candidate
  }
  set stream {}
  foreach bterm [$block getBTerms] {
    if {[string match pkt_* [$bterm getName]]} {
      foreach inst [stream_flops [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]] {
        dict set stream [$inst getName] $inst
      }
    }
  }
  set groups {}
  dict for {name inst} $stream {
    set iterm [$inst findITerm CLK]
    if {![dict exists $arrival_of $iterm]} {
      error "packet stream flop $name has no core_clk arrival"
    }
    set offset [expr {[dict get $arrival_of $iterm] - $mean}]
    if {$offset >= -28.0 && $offset <= -12.0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach candidate [expr {[dict exists $feeds_by_gate [gate_of [$iterm getNet]]] ? [dict get $feeds_by_gate [gate_of [$iterm getNet]]] : {}}] {
      lassign $candidate net net_arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set error [expr {$mean - 20.0 - $net_arrival - 0.3 * $distance}]
      if {$distance > 60.0 || $error <= -5.0} {
        continue
      }
      set count [expr {max(0, int(round($error / $::delay_step)))}]
      set residual [expr {abs($error - $count * $::delay_step)}]
      if {![llength $best] || $residual < [lindex $best 0] - 0.5 || ($residual < [lindex $best 0] + 0.5 && $count < [lindex $best 2])} {
        set best [list $residual $net $count]
      }
    }
    if {[llength $best] && ([lindex $best 1] ne [[$iterm getNet] getName] || [lindex $best 2] > 0)} {
      dict lappend groups [lrange $best 1 2] $iterm
    }
  }
  set moved 0
  dict for {key iterms} $groups {
    lassign $key net count
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
    }
    set output [$block findNet $net]
    if {$count > 0} {
      set output [delay_chain stream_[incr stream_chains] $count [expr {$x / [llength $iterms] / double($dbu)}] \
        [expr {$y / [llength $iterms] / double($dbu)}] $output]
    }
    foreach iterm $iterms {
      $iterm connect $output
      incr moved
    }
  }

  # chains left without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match stream_*_delay_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }

  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "packet stream pin flops: [dict size $stream], $moved moved to about 20 ps ahead of the mean, $removed unloaded delay buffers removed"
}
balance_stream_flops

# lockup latches
# Scan links that cross to a later tree branch take a lockup latch instead of hold buffers. A
# short link at FF reaches the scan input about 29 ps after its clock, against a 6 ps hold time
# and 10 ps of uncertainty, so hold is at risk beyond about 10 ps of skew.
source flow/lockup.tcl
estimate_parasitics -placement
insert_lockup_latches 10 $out/6_1_cts.lockup.rpt
global_connect
detailed_placement
estimate_parasitics -placement
balance_stream_flops

# The trunk and the SRAM feeds stay as built.
set kept [concat [dict values $leaves] [lmap record [dict values $hung] { lindex $record 2 }]]
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]] || [string match registers_delay_* [$inst getName]] || [$inst getName] in [concat $kept regs_root]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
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
  set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%s top registers %d, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $times] \
    $top_mean $early $late]
  if {$corner eq "SS"} {
    puts $handle [format "  partition pin target %.1f ps, delay buffers %d ahead of the trunk and %d ahead of the register tree" \
      $trunk_target $delays(trunk) $delays(registers)]
    dict for {name buffer_name} $leaves {
      set arrival [clock_arrival $name/[[dict get $partitions $name] getName] SS]
      puts $handle [format "  %-8s pin %6.1f ps (%+5.1f), flops from %6.1f to %6.1f ps, leaf %s" $name $arrival \
        [expr {$arrival - $trunk_target}] [expr {$arrival + $insertion(min)}] [expr {$arrival + $insertion(max)}] \
        [[[$block findInst $buffer_name] getMaster] getName]]
      set early [expr {min($early, $arrival + $insertion(min))}]
      set late [expr {max($late, $arrival + $insertion(max))}]
    }
    dict for {name record} $hung {
      lassign $record pins target
      set drivers [lmap start [dict get $starts $name] { expr {[dict exists $registers $start] ? [clock_arrival $start SS] : [continue]} }]
      set arrival [clock_arrival $name/[lindex $pins 0] SS]
      puts $handle [format "  %-52s %6.1f ps, %5.1f ps ahead of its drivers" $name $arrival \
        [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $arrival}]]
    }
    puts $handle [format "core_clk SS insertion %.1f ps, skew %.1f ps over top and partition flops" $late [expr {$late - $early}]]

    # The partition's routed report gives a later insertion than its view, because its clock
    # input has the port's driving cell. Both are shown, since flat timing has yet to decide. The
    # report is read from the partition's build folder when its layout is there.
    set partition_report [file join $::env(PARTITION_OUT) 6_final.func.ss.rpt]
    set pattern {core_clk\s+\S+\s+sinks\s+\d+\s+insertion\s+([0-9.]+) ps\s+skew\s+([0-9.]+) ps}
    if {[file exists $partition_report]} {
      set report_handle [open $partition_report]
      set text [read $report_handle]
      close $report_handle
      if {[regexp $pattern $text -> latest spread]} {
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        dict for {name buffer_name} $leaves {
          set arrival [clock_arrival $name/[[dict get $partitions $name] getName] SS]
          set early [expr {min($early, $arrival + $latest - $spread)}]
          set late [expr {max($late, $arrival + $latest)}]
        }
        puts $handle [format "core_clk SS insertion %.1f ps, skew %.1f ps with the partition's routed insertion of %.1f to %.1f ps" \
          $late [expr {$late - $early}] [expr {$latest - $spread}] $latest]
      }
    }

    set slews {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
          lappend slews [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        }
      }
    }
    set over [llength [lmap slew $slews { expr {$slew > 60.0 ? 1 : [continue]} }]]
    puts $handle [format "clock pins %d, slew at most %.1f ps, %d over 60 ps" [llength $slews] [tcl::mathfunc::max {*}$slews] $over]
  }
}
close $handle
source flow/tree_balance.tcl
report_tree_balance $report tree
report_clock_slew $report tree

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
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set handle [open $report a]
puts $handle "tree: hold repair added [expr {[llength [$block getInsts]] - $cells}] cells"
close $handle
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/6_1_cts.odb

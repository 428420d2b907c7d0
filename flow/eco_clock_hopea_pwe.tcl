# Top ECO, clock part: procs that the ECO repair sources. They change the routed tree on the
# route's parasitics, before any repair, so that the repair sees the clock as it will stand.
# Every new cell sits beside its loads and is legalised with the repair's cells; the nets that
# change lose their wires and are routed again with the rest of the ECO.

# A cell of the given master at x, y (um), placed for the legaliser.
proc eco_clock_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc eco_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setDoNotTouch 1
  return $net
}
# The tree's nets are do-not-touch for the repair, which odb also enforces on connections.
proc eco_connect {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}
proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$x / double([llength $iterms]) / $dbu}] [expr {$y / double([llength $iterms]) / $dbu}]]
}

# 1. port registers
# Sign-off holds every register on a port path within 5% of the period (44.5 ps) of the mean
# clock arrival at each corner. On the fifth build's routed tree seven of its 87 port registers
# were over at SS (u_ahb_bridge.rdata_c[17], 51.0 ps early). Each core_clk register that a port
# path starts or ends at, and that is more than 30 ps early at SS, takes BUFx4 SLVT delay
# buffers (about 20 ps each at SS and 12 ps at FF, as in the tree stage) ahead of its clock pin,
# enough to bring it to about 10 ps ahead of the mean, so long as it then stays within 30 ps at
# FF. Registers of one leaf with the same count share the buffers. A register more than 30 ps
# late is named and left: no earlier branch is at hand on a routed tree.
# The registers that a path from one of the ports reaches, and those that start a path to
# one, through cells without a clock pin.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] ni $ports} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {(!$output && ![$iterm isInputSignal]) || ($output && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
          if {[$inst findITerm CLK] ne "NULL"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {(!$output && [$other isOutputSignal]) || ($output && [$other isInputSignal])} {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}
proc port_register_offsets {} {
  sta::worst_slack_cmd max
  set means {}
  foreach corner {SS FF} {
    dict set means $corner [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] $corner] * 1e12}]
  }
  set insts {}
  # the ports that the constraints time against core_clk
  set ports [lmap port [get_ports {pkt_* scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12]
    scan_in[14] scan_in[16] scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12]
    scan_out[14] scan_out[16]}] { get_full_name $port }]
  foreach inst [port_registers $ports] {
    set clock [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $clock]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$clock vertices] 0] rise 1]
    if {![dict exists $times core_clk SS] || ![dict exists $times core_clk FF]} {
      continue
    }
    dict set insts [$inst getName] [list \
      [expr {[dict get $times core_clk SS] * 1e12 - [dict get $means SS]}] \
      [expr {[dict get $times core_clk FF] * 1e12 - [dict get $means FF]}]]
  }
  return $insts
}
proc balance_port_registers {} {
  set block [ord::get_db_block]
  set offsets [port_register_offsets]
  set groups {}
  set late {}
  dict for {name pair} $offsets {
    lassign $pair ss ff
    if {$ss > 30.0} {
      lappend late [format "%s (%.1f ps at SS)" $name $ss]
      continue
    }
    if {$ss >= -30.0} {
      continue
    }
    set count [expr {max(1, int(round((-$ss - 10.0) / 20.0)))}]
    while {$count > 0 && $ff + 12.0 * $count > 30.0} {
      incr count -1
    }
    if {$count == 0} {
      lappend late [format "%s (%.1f ps at SS, %.1f ps at FF)" $name $ss $ff]
      continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
  }
  set index 0
  set moved 0
  dict for {key iterms} $groups {
    lassign $key leaf count
    lassign [centroid $iterms] x y
    set net [$block findNet $leaf]
    incr index
    for {set stage 1} {$stage <= $count} {incr stage} {
      set buffer [eco_clock_cell port_delay_${index}_$stage BUFx4_ASAP7_75t_SL $x $y]
      eco_connect [$buffer findITerm A] $net
      set net [eco_clock_net port_delay_${index}_$stage]
      eco_connect [$buffer findITerm Y] $net
    }
    foreach iterm $iterms {
      eco_disconnect $iterm
      eco_connect $iterm $net
      incr moved
    }
  }
  puts "clock eco: [dict size $offsets] port registers, $moved moved behind $index delay chains"
  foreach name $late {
    puts "clock eco: port register left outside: $name"
  }
}

# 2. clock pin slew
# Sign-off holds the registers' clock pins to 60 ps at TT. On the fifth build 214 of them were
# over, on leaf nets of the register tree and of the clock gates' trees (worst 167.4 ps at TT).
# This session has SS and FF. On these wire-bound leaves the slew hardly depends on the corner
# (the worst leaf reads 168.7 ps at SS here), so a register clock pin over 55 ps at SS is taken
# as at risk. A first trial at 75 ps found 156 pins on 11 nets, fewer than sign-off's 214 at TT.
# Each net with such a pin is split along its longer side into as many runs of loads as its
# worst slew is over two thirds of that figure (four at most). The run nearest the driver
# stays; each other run moves to a twin of the driver (the same clock buffer or clock gate, on
# the same inputs) at the run's centre.
# A limit on the clock paths alone (-clock_path) reported no pin in this session, so the limit
# is set on the design for the report and the clock nets' pins are picked from it.
proc clock_slew_nets {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin_limit slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    # Sign-off counts the registers' clock pins; tree buffers, clock gates and SRAMs are not
    # among them.
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|INV)} [$master getName]]} {
      continue
    }
    dict lappend nets [$net getName] $slew
  }
  return $nets
}
proc split_clock_net {net parts} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < $parts} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} {
    return 0
  }
  set points [lmap iterm $loads { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_at [lindex [list $driver_x $driver_y] $axis]
  set runs {}
  set size [expr {double([llength $points]) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set run [lrange $points [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
    set centre [expr {([lindex $run 0 $axis] + [lindex $run end $axis]) / 2.0}]
    lappend runs [list [expr {abs($centre - $driver_at)}] [lmap point $run { lindex $point 2 }]]
  }
  set runs [lsort -real -index 0 $runs]
  set twin_count 0
  foreach run [lrange $runs 1 end] {
    set moved [lindex $run 1]
    lassign [centroid $moved] x y
    set name [$inst getName]_split[incr twin_count]
    set twin [eco_clock_cell $name $master $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        eco_connect [$twin findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
      }
    }
    set output [eco_clock_net $name]
    eco_connect [$twin findITerm [[$driver getMTerm] getName]] $output
    foreach iterm $moved {
      eco_disconnect $iterm
      eco_connect $iterm $output
    }
  }
  return $twin_count
}
proc repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set nets [clock_slew_nets $limit]
  set twins 0
  dict for {name slews} $nets {
    set parts [expr {min(4, max(2, int(ceil([tcl::mathfunc::max {*}$slews] / ($limit * 2.0 / 3.0)))))}]
    set added [split_clock_net [$block findNet $name] $parts]
    incr twins $added
    puts [format "clock eco: %s, %d pins over, worst %.1f ps, %d twins" $name [llength $slews] [tcl::mathfunc::max {*}$slews] $added]
  }
  puts [format "clock eco: %d pins over %.0f ps at SS on %d nets, %d twin drivers" \
    [llength [concat {*}[dict values $nets]]] $limit [dict size $nets] $twins]
}

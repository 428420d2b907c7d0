set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc target {key} {
  if {[catch {exec python3 checks/targets.py $key} value]} {
    stop $value
  }
  return $value
}

set level $::env(LEVEL)
foreach name {PIN_SIDES TOP_LAYER TOP_SUPPLY_LAYER MACRO_HALO MACRO_ORIENT UTILISATION SCAN_CHAINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set for $level"
  }
}

# requirement rules by level
# The top's lanes and pclks stand on the south edge, the packet stream on the north edge, and
# AHB-Lite, core_clk and hclk on the west edge. Partitions route to M6, and the top to M7 with
# its supply on M8 and M9 (Hopea-PWE requirements, item 5).
set rules {
  hopea_pwe {
    sides {south {txd* txsoc* txpar* txc* pclk*} north {pkt_*} west {ahb_* core_clk hclk}}
    layer M7 supply M9 partition_layer M6 lanes 1 utilisation utilisation.top_pct
  }
  pwe_port {
    sides {}
    layer M6 supply M6 lanes 0 utilisation utilisation.partition_pct
  }
}
if {![dict exists $rules $level]} {
  stop "no floorplan rules for $level"
}
set rule [dict get $rules $level]

# ports
# The settings are judged on the ports of the placed design, or of the synthesised netlist
# where no layout exists yet.
proc netlist_ports {path module} {
  if {![file isfile $path]} {
    stop "missing netlist $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -indices -line "^module $module\\s*\\(" $text start]} {
    stop "no module $module in $path"
  }
  set text [string range $text [lindex $start 1]+1 end]
  set end [string first "\nendmodule" $text]
  set close [string first ";" $text]
  if {$end < 0 || $close < 0 || $close > $end} {
    stop "cannot read the header of module $module in $path"
  }
  set header [string trimright [string range $text 0 $close-1] " \n)"]
  set body [string range $text $close+1 $end]
  set listed [lmap name [split $header ,] { string trim $name }]
  set ports {}
  set declared {}
  foreach line [split $body \n] {
    if {![regexp {^\s*(input|output|inout)\s} $line]} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
      stop "cannot read the port line '[string trim $line]' of $path"
    }
    lappend declared $name
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  if {[lsort $listed] ne [lsort $declared]} {
    stop "the ports listed in module $module of $path differ from those declared"
  }
  return $ports
}

if {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  set ports [netlist_ports $source $level]
  set block ""
} else {
  set source [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(OUT)/5_place.odb"}]
  if {![file isfile $source]} {
    stop "missing $source"
  }
  if {[string match *.def $source]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $source
  } else {
    read_db $source
  }
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
}
puts "check_floorplan: $level, [llength $ports] signal ports from $source"

# planned sides
# Every port matches the patterns of exactly one side, and that side is the one the rules give.
set plan {}
foreach {side patterns} $::env(PIN_SIDES) {
  foreach pattern $patterns {
    lappend plan $pattern $side
  }
}
set planned {}
set wrong 0
foreach port $ports {
  set sides [lsort -unique [lmap {pattern side} $plan { expr {[string match $pattern $port] ? $side : [continue]} }]]
  if {![llength $sides]} {
    fail "pin $port has no side in the plan"
    incr wrong
    continue
  }
  if {[llength $sides] > 1} {
    fail "pin $port is planned on the [join $sides { and }] edges"
    incr wrong
    continue
  }
  dict set planned $port [lindex $sides 0]
  foreach {side patterns} [dict get $rule sides] {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $side ne [lindex $sides 0]} {
        fail "pin $port planned on the [lindex $sides 0] edge, the rules put it on the $side edge"
        incr wrong
      }
    }
  }
}
if {!$wrong} {
  pass "[llength $ports] pins planned, each on one edge and as the rules place them"
}

# planned layers and utilisation
set wrong 0
foreach {name key} {TOP_LAYER layer TOP_SUPPLY_LAYER supply PARTITION_LAYER partition_layer} {
  if {![dict exists $rule $key]} {
    continue
  }
  if {![info exists ::env($name)] || $::env($name) ne [dict get $rule $key]} {
    fail "$name is [expr {[info exists ::env($name)] ? $::env($name) : "not set"}], the rules give [dict get $rule $key]"
    incr wrong
  }
}
if {!$wrong} {
  pass "signals to $::env(TOP_LAYER) and supply to $::env(TOP_SUPPLY_LAYER) as the rules give"
}
set ceiling [target [dict get $rule utilisation]]
if {$::env(UTILISATION) > $ceiling} {
  fail "utilisation target $::env(UTILISATION)% above the ceiling of $ceiling%"
} else {
  pass "utilisation target $::env(UTILISATION)% (ceiling $ceiling%)"
}
if {![string is double -strict $::env(MACRO_HALO)] || $::env(MACRO_HALO) <= 0} {
  fail "MACRO_HALO $::env(MACRO_HALO) is no keep-out"
}
foreach orient $::env(MACRO_ORIENT) {
  if {$orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    fail "MACRO_ORIENT names $orient, which is no orientation"
  }
}
set planned_blocks [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]
if {[llength $planned_blocks] % 2} {
  fail "MACROS is not a list of masters and counts"
}

if {$block eq ""} {
  foreach {clock chain} $::env(SCAN_CHAINS) {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {$name ni $ports} {
        fail "chain $chain ($clock) has no port $name"
      }
    }
  }
  if {$failures} {
    puts "check_floorplan: $failures failures in the settings"
    exit 1
  }
  puts "check_floorplan: settings pass, no layout judged"
  exit 0
}

set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [$block getTech]

# utilisation
# The outline is sized for the target, and repair may add a few points on top.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILISATION)
if {$utilisation < $target - 2 || $utilisation > min($target + 8, $ceiling)} {
  fail [format "utilisation %.1f%% against %s%%, ceiling %s%%" $utilisation $target $ceiling]
} else {
  pass [format "utilisation %.1f%% (target %s%%, ceiling %s%%)" $utilisation $target $ceiling]
}

# pin sides
set wrong 0
set centres {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $planned $name]} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    incr wrong
    continue
  }
  set box [$bterm getBBox]
  dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
    [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  set want [dict get $planned $name]
  if {$side ne $want} {
    fail "pin $name on the $side edge, planned $want"
    incr wrong
  }
}
if {!$wrong} {
  pass "[dict size $planned] pins on their planned edges"
}

# lanes
# Lane N is txdN, txsocN, txparN and txcN. The lanes follow the port order from west to east,
# and pclkN stands within the distance that the specification gives of a pin of its own lane.
if {[dict get $rule lanes]} {
  set beside_um [target floorplan.pclk_beside_um]
  set beside [expr {round($beside_um * $dbu)}]
  set lanes {}
  set clocks {}
  dict for {name centre} $centres {
    if {[regexp {^(txd|txsoc|txpar|txc)(\d+)(\[\d+\])?$} $name -> kind lane]} {
      dict lappend lanes $lane [lindex $centre 0]
    } elseif {[regexp {^pclk(\d+)$} $name -> lane]} {
      dict set clocks $lane [lindex $centre 0]
    }
  }
  set count [dict size $lanes]
  set wrong 0
  if {!$count} {
    fail "no lane pins are placed"
    incr wrong
  }
  set previous ""
  set widest 0
  for {set lane 0} {$lane < $count} {incr lane} {
    if {![dict exists $lanes $lane]} {
      fail "lane $lane has no pins, the lanes are numbered [lsort -integer [dict keys $lanes]]"
      incr wrong
      break
    }
    set xs [dict get $lanes $lane]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$previous ne "" && $west <= $previous} {
      fail [format "lane %d starts at x = %.3f um, west of the east end of lane %d at %.3f um" \
        $lane [expr {$west / double($dbu)}] [expr {$lane - 1}] [expr {$previous / double($dbu)}]]
      incr wrong
    }
    set previous $east
    if {![dict exists $clocks $lane]} {
      fail "lane $lane has no placed pclk$lane"
      incr wrong
      continue
    }
    set clock [dict get $clocks $lane]
    set gap [tcl::mathfunc::min {*}[lmap x $xs { expr {abs($x - $clock)} }]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $beside} {
      fail [format "pclk%d stands %.3f um from the nearest pin of lane %d, limit %s um" \
        $lane [expr {$gap / double($dbu)}] $lane $beside_um]
      incr wrong
    }
  }
  foreach lane [dict keys $clocks] {
    if {![dict exists $lanes $lane]} {
      fail "pclk$lane has no lane"
      incr wrong
    }
  }
  if {!$wrong} {
    pass [format "%d lanes in port order from west to east, each pclk at most %.3f um from its lane (limit %s um)" \
      $count [expr {$widest / double($dbu)}] $beside_um]
  }
}

# routing layers
set high 0
set limit_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set supply_level [[$tech findLayer $::env(TOP_SUPPLY_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > ($supply ? $supply_level : $limit_level)} {
        fail "pin [$bterm getName] on [$layer getName], above [expr {$supply ? $::env(TOP_SUPPLY_LAYER) : $::env(TOP_LAYER)}]"
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        incr high
        break
      }
    }
  }
}

# A partition's pins and obstructions stay within its own layers, so the top's wires above it
# are free.
if {[dict exists $rule partition_layer]} {
  set partition_level [[$tech findLayer [dict get $rule partition_layer]] getRoutingLevel]
  foreach master [lsort -unique [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : [continue]} }]] {
    if {[$master getName] ne "pwe_port"} {
      continue
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        lappend shapes {*}[$pin getGeometry]
      }
    }
    lappend shapes {*}[$master getObstructions]
    foreach box $shapes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $partition_level} {
        fail "partition [$master getName] has a shape on [$layer getName], above [dict get $rule partition_layer]"
        incr high
        break
      }
    }
  }
}
if {!$high} {
  pass "pins and supply wires within $::env(TOP_LAYER) and $::env(TOP_SUPPLY_LAYER)[expr {[dict exists $rule partition_layer] ? ", partitions within [dict get $rule partition_layer]" : ""}]"
}

# macros and keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set found {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
foreach {master count} $planned_blocks {
  set placed 0
  dict for {name number} $found {
    if {[string match $master $name]} {
      incr placed $number
      dict unset found $name
    }
  }
  if {$placed != $count} {
    fail "$placed instances of $master, planned $count"
  }
}
dict for {name number} $found {
  fail "$number instances of $name, which the plan does not name"
}
set wrong 0
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr wrong
  }
  set orient [$inst getOrient]
  set allowed [expr {[[$inst getMaster] getName] eq "pwe_port" ? "R0" : $::env(MACRO_ORIENT)}]
  if {$orient ni $allowed} {
    fail "macro $name in $orient, planned $allowed"
    incr wrong
  }
  set margins [$inst getHalo]
  if {$margins eq "NULL" || min([$margins xMin], [$margins yMin], [$margins xMax], [$margins yMax]) < $halo} {
    fail "macro $name has no keep-out of $::env(MACRO_HALO) um on every side"
    incr wrong
  }
  set box [$inst getBBox]
  lappend keep_outs [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$other getBBox]
  set x1 [$cell xMin]
  set y1 [$cell yMin]
  set x2 [$cell xMax]
  set y2 [$cell yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top && ![dict exists $intruders $name]} {
      dict set intruders $name [$other getName]
    }
  }
}
dict for {name cell} $intruders {
  fail "cell $cell inside the keep-out of $name"
  incr wrong
}
if {!$wrong} {
  pass "[llength $macros] macros fixed in planned orientations, each with its keep-out of $::env(MACRO_HALO) um clear"
}

# scan chains
# The next scan flop, or the scan output, that a net reaches through buffers and inverters.
proc chain_step {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $net]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list "" $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A chain that enters a hardened block goes on from the block's scan output of the same index.
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> index]} {
        lappend queue [[$inst findITerm "scan_out$index"] getNet]
        continue
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list "" ""]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The port behind a scan enable pin, through buffers.
proc scan_enable_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A flop whose D the net reaches directly or through one buffer or inverter.
proc feeds_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          return 1
        }
      }
    }
  }
  return 0
}

# A synchroniser's first stage takes its D from a flop of another clock and feeds the D of its
# second stage, as the scan stage finds its pairs. A flop that takes data held stable across,
# such as the AHB read data, has no second stage and may end a chain.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[clock_root [$source findITerm CLK]] eq [clock_root [$inst findITerm CLK]]} {
        return 0
      }
      return [feeds_flop [[$inst findITerm QN] getNet]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set chains 0
set chained {}
foreach {clock chain} $::env(SCAN_CHAINS) {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    lassign [chain_step $net] next net
    if {$next eq ""} {
      break
    }
    if {[dict exists $chained [$next getName]]} {
      fail "chain $chain passes [$next getName] twice"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$net eq "" || [$scan_out getNet] ne $net} {
    fail "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  if {$last eq ""} {
    fail "chain $chain holds no flop of this level"
    continue
  }
  if {[first_stage $last]} {
    fail "chain $chain ends on the synchroniser stage [$last getName]"
  }
  set domain [clock_root [$last findITerm CLK]]
  if {$domain ne $clock} {
    fail "chain $chain ends on a $domain flop, planned $clock"
  }
  pass "chain $chain ($clock): $length flops"
  incr chains
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master]} {
    fail "flop [$inst getName] ($master) was not replaced by a scan flop"
  } elseif {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  } elseif {[string match ICG* $master] && [scan_enable_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "clock gate [$inst getName] has SE off scan_en"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/3_pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}


# Follow a clock pin back through buffers, inverters and clock gates to its port.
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

# Follow a data pin back through buffers and inverters to the flop that drives it.
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The flop whose D a net reaches directly or through one buffer or inverter.
proc loaded_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          return [$load getInst]
        }
      }
    }
  }
  return NULL
}

# scan flops
# The kit's flops cannot take a scan master in place, so each is rebuilt under its own name.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      connect_pin $inst $pin $net
    }
  }
  lappend scan_flops $inst
}
puts "scan flops: [llength $scan_flops]"

# lane buffers
# The floorplan leaves these unmarked, because global_connect skips do-not-touch cells and the
# grid stage has to join their supply pins first.
foreach inst [$block getInsts] {
  if {[regexp {^tx(d|soc|par|c)} [$inst getName]] && [string match *_buffer [$inst getName]]} {
    if {[[$inst findITerm VDD] getNet] eq "NULL" || [[$inst findITerm VSS] getNet] eq "NULL"} {
      error "lane buffer [$inst getName] has no supply"
    }
    $inst setDoNotTouch 1
  }
}

# scan enable, behind its port buffer
set scan_en [[$block findBTerm scan_en] getNet]
set loads [$scan_en getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_en [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}
foreach inst $scan_flops {
  connect_pin $inst SE $scan_en
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en} {
    connect_pin $inst SE $scan_en
    incr gates
  }
}
puts "clock gates moved to scan_en: $gates"
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# placement for stitching
global_placement -density $::env(PLACE_DENSITY)

# chains by domain
set domains {}
foreach inst $scan_flops {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
dict for {clock flops} $domains {
  if {$clock ni $::env(SCAN_CHAINS)} {
    error "[llength $flops] scan flops on $clock, which has no chain"
  }
}

# A synchroniser's first stage is followed straight by the flop that it feeds, so that
# its output reaches no other flop and no chain ends on it.
set follower {}
set followed {}
foreach inst $scan_flops {
  set source [source_flop [$inst findITerm D]]
  if {$source eq "NULL" || ![string match SDF* [[$source getMaster] getName]]} {
    continue
  }
  set here [clock_root [$inst findITerm CLK]]
  set there [clock_root [$source findITerm CLK]]
  if {$here eq $there} {
    continue
  }
  set next [loaded_flop [[$inst findITerm QN] getNet]]
  if {$next ne "NULL"} {
    dict set follower $inst $next
    dict set followed $next 1
  }
}
puts "synchroniser pairs: [dict size $follower]"

# A flop together with the synchroniser stages that follow it.
proc with_followers {inst} {
  global follower
  set group [list $inst]
  while {[dict exists $follower $inst]} {
    set inst [dict get $follower $inst]
    lappend group $inst
  }
  return $group
}

# Items are {bin position inst}. Bins are taken in order, and the direction along the
# position turns in every bin, so that each step between bins is short.
proc snake {items} {
  set bins {}
  foreach item $items {
    dict lappend bins [lindex $item 0] $item
  }
  set order {}
  set reverse 0
  foreach bin [lsort -integer [dict keys $bins]] {
    set members [lsort -real -index 1 [dict get $bins $bin]]
    if {$reverse} {
      set members [lreverse $members]
    }
    set reverse [expr {!$reverse}]
    foreach item $members {
      lappend order {*}[with_followers [lindex $item 2]]
    }
  }
  return $order
}

# The buffered net behind a scan input.
proc scan_input {chain} {
  global db
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }

  # A scan input that the RTL leaves unread got no port buffer, so it gets one here.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_in_${chain}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$scan_in getFirstPinLocation] placed x y
  $buffer setLocation [expr {$x + 2000}] $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Thread the flops from a net to a scan output, through the output's port buffer.
proc stitch {order previous chain} {
  set block [ord::get_db_block]
  foreach inst $order {
    connect_pin $inst SI $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set output [[$scan_out getNet] getFirstOutput]
  if {$output ne "NULL" && [string match BUF* [[[$output getInst] getMaster] getName]]} {
    set tie [[[$output getInst] findITerm A] getNet]
    connect_pin [$output getInst] A $previous
  } else {
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {![llength [$tie getBTerms]] && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

set band 5400
set falling_first {}
foreach inst $scan_flops {
  if {[string match SDFL* [[$inst getMaster] getName]] && ![dict exists $followed $inst]} {
    dict set falling_first $inst 1
  }
}

# hclk chain, serpentine over rows
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {clock chain} $::env(SCAN_CHAINS) {
  if {$clock eq "core_clk"} {
    continue
  }
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed pin_x pin_y
  set falling {}
  set rising {}
  foreach inst [dict get $domains $clock] {
    if {[dict exists $followed $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$pin_y > $middle} {
      set row [expr {-$row}]
    }
    if {[dict exists $falling_first $inst]} {
      lappend falling [list $row $x $inst]
    } else {
      lappend rising [list $row $x $inst]
    }
  }
  set order [concat [snake $falling] [snake $rising]]
  stitch $order [scan_input $chain] $chain
  puts "chain $chain ($clock): [llength $order] flops"
}

# core_clk extensions of the partition chains
# A partition's scan output lies up to 530 um from the west-edge scan ports, too far for a core
# cycle in func mode. Each partition chain therefore goes on through top flops that lie between
# the partition and its port, as many as balance the nine core_clk chains.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "pwe_port" ? [$inst getName] : [continue]}
}]]

# The partition's abstract does not give its chain length, so its views carry the chain lines
# of its scan log.
set partition_log ""
foreach lef $::env(MACRO_LEFS) {
  if {[file tail $lef] eq "pwe_port.lef"} {
    set partition_log [file join [file dirname $lef] pwe_port.chains]
  }
}
if {![file readable $partition_log]} {
  error "the partition's chain lines '$partition_log' cannot be read"
}
set handle [open $partition_log]
set found [regexp {chain 0 \(core_clk\): (\d+) flops} [read $handle] -> port_chain]
close $handle
if {!$found} {
  error "$partition_log gives no core_clk chain length"
}
set top_flops [llength [dict get $domains core_clk]]
set chains [expr {[llength $partitions] + 1}]
set balanced [expr {round(([llength $partitions] * $port_chain + $top_flops) / double($chains))}]
set quota [expr {max(0, $balanced - $port_chain)}]
puts "core_clk chains: $port_chain flops in each partition, $top_flops at the top, $quota in each extension"

# endpoints of each segment, in dbu
set segments {}
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set chain [expr {2 + 2 * $index}]
  set start [[$block findInst $name] findITerm "scan_out\[0\]"]
  set box [$start getBBox]
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] placed end_x end_y
  dict set segments $chain [list [$start getNet] \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $end_x $end_y]
}

# Distance of a point from a segment, and how far along the segment it projects.
proc from_segment {x y x0 y0 x1 y1} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {hypot($dx, $dy)}]
  set along [expr {(($x - $x0) * $dx + ($y - $y0) * $dy) / $length}]
  set across [expr {(($y - $y0) * $dx - ($x - $x0) * $dy) / $length}]
  set nearest [expr {min(max($along, 0.0), $length)}]
  set distance [expr {hypot($x - $x0 - $nearest * $dx / $length, $y - $y0 - $nearest * $dy / $length)}]
  return [list $distance $along $across]
}

set units {}
foreach inst [dict get $domains core_clk] {
  if {![dict exists $followed $inst] && ![dict exists $falling_first $inst]} {
    lappend units $inst
  }
}

# The flop nearest each port ends its segment.
set taken {}
set members {}
set tails {}
dict for {chain segment} $segments {
  lassign $segment net x0 y0 x1 y1
  set best ""
  foreach inst $units {
    if {[dict exists $taken $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $x1, $y - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$quota > 0 && $best ne ""} {
    dict set taken $best $chain
    dict set tails $chain $best
    dict set members $chain [llength [with_followers $best]]
  } else {
    dict set members $chain 0
  }
}

# Every other flop joins the segment nearest to it until the segment is full.
set pairs {}
foreach inst $units {
  if {[dict exists $taken $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict for {chain segment} $segments {
    lassign $segment net x0 y0 x1 y1
    lappend pairs [list [lindex [from_segment $x $y $x0 $y0 $x1 $y1] 0] $chain $inst]
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance chain inst
  if {[dict exists $taken $inst] || [dict get $members $chain] >= $quota} {
    continue
  }
  dict set taken $inst $chain
  dict incr members $chain [llength [with_followers $inst]]
}

# Each segment runs from its partition to its port, in bins of distance along the way.
set items {}
dict for {inst chain} $taken {
  if {[dict exists $tails $chain] && [dict get $tails $chain] eq $inst} {
    continue
  }
  lassign [dict get $segments $chain] net x0 y0 x1 y1
  lassign [$inst getLocation] x y
  lassign [from_segment $x $y $x0 $y0 $x1 $y1] distance along across
  dict lappend items $chain [list [expr {int(floor($along / $band))}] $across $inst]
}
dict for {chain segment} $segments {
  set order {}
  if {[dict exists $items $chain]} {
    set order [snake [dict get $items $chain]]
  }
  if {[dict exists $tails $chain]} {
    lappend order {*}[with_followers [dict get $tails $chain]]
  }
  stitch $order [lindex $segment 0] $chain
  set reach 0.0
  if {[llength $order]} {
    lassign [[lindex $order end] getLocation] x y
    set reach [expr {hypot($x - [lindex $segment 3], $y - [lindex $segment 4]) / $dbu}]
  }
  puts [format "chain %d (core_clk): %d partition flops and %d top flops, the last %.1f um from its port" \
    $chain $port_chain [llength $order] $reach]
}

# The top core_clk chain goes east through the northern half and returns through the southern
# half, so that it starts and ends at the west edge.
set rest [lmap inst $units { expr {[dict exists $taken $inst] ? [continue] : $inst} }]
set heights [lsort -integer [lmap inst $rest { lindex [$inst getLocation] 1 }]]
set split [lindex $heights [expr {[llength $heights] / 2}]]
set falling {}
set north {}
set south {}
foreach inst [dict keys $falling_first] {
  if {[clock_root [$inst findITerm CLK]] eq "core_clk"} {
    lassign [$inst getLocation] x y
    lappend falling [list [expr {$x / $band}] $y $inst]
  }
}
foreach inst $rest {
  lassign [$inst getLocation] x y
  if {$y >= $split} {
    lappend north [list [expr {$x / $band}] $y $inst]
  } else {
    lappend south [list [expr {-$x / $band}] [expr {-$y}] $inst]
  }
}
set chain [lindex $::env(SCAN_CHAINS) [lsearch -exact $::env(SCAN_CHAINS) core_clk]+1]
set order [concat [snake $falling] [snake $north] [snake $south]]
stitch $order [scan_input $chain] $chain
puts "chain $chain (core_clk): [llength $order] flops"

global_connect
write_db $out/4_scan.odb

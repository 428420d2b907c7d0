source flow/libraries.tcl
set out $::env(OUT)
read_db $out/3_pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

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

# Band and position along it of a serpentine that starts at the scan input's edge.
proc serpentine {x y band from_north} {
  set row [expr {$y / $band}]
  if {$from_north} {
    set row [expr {1000 - $row}]
  }
  return [list $row [expr {$row % 2 ? -$x : $x}]]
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

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band 5400
dict for {clock flops} $domains {
  if {$clock ni $::env(SCAN_CHAINS)} {
    error "[llength $flops] scan flops on $clock, which has no chain"
  }
}
foreach {clock chain} $::env(SCAN_CHAINS) {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set from_north [expr {[lindex [$scan_in getFirstPinLocation] 2] > $middle}]

  # order
  # Falling-edge flops come first, then the flops of one clock gate after another, each group
  # and each flop within it in a serpentine over bands. A scan link between two branches of the
  # tree needs a hold buffer: in the fifth routed partition, stitched by location alone, 1,714
  # of the 2,095 hold buffers stood on scan inputs.
  set groups {}
  foreach inst [dict get $domains $clock] {
    if {[dict exists $followed $inst]} {
      continue
    }
    set falling [string match SDFL* [[$inst getMaster] getName]]
    dict lappend groups [list $falling [[[$inst findITerm CLK] getNet] getName]] $inst
  }
  set ranked {}
  dict for {group members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend ranked [list [expr {1 - [lindex $group 0]}] \
      {*}[serpentine [expr {$x / $count}] [expr {$y / $count}] $band $from_north] $group]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
    set keyed {}
    foreach inst [dict get $groups [lindex $item 3]] {
      lassign [$inst getLocation] x y
      lappend keyed [list {*}[serpentine $x $y $band $from_north] $inst]
    }
    foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $pair 2]
      lappend order $inst
      while {[dict exists $follower $inst]} {
        set inst [dict get $follower $inst]
        lappend order $inst
      }
    }
  }

  # stitch between the port buffers
  set previous [$scan_in getNet]
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  } else {
    # A scan input that the RTL leaves unread got no port buffer, so it gets one here.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_in_${chain}_buffer]
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [$scan_in getFirstPinLocation] placed x y
    $buffer setLocation $x [expr {$y > $middle ? $y - 2000 : $y + 2000}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  foreach inst $order {
    connect_pin $inst SI $previous
    set previous [[$inst findITerm QN] getNet]
  }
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
  puts "chain $chain ($clock): [llength $order] flops"
}

global_connect
write_db $out/4_scan.odb

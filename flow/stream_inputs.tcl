# Packet stream inputs: their chains of buffers and the hold buffers on them, for the top's ECO
# repair and its stream stage (the reasons are in the ECO script's comment).

# The buffers in a chain from an input port: each net has one load, and each load a buffer.
proc stream_input_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# The increments (ps) at each cell output of the worst path from a port, in one scene.
proc path_increments {port side scene} {
  sta::redirect_string_begin
  report_checks -path_delay $side -from $port -scenes $scene -digits 2
  set text [sta::redirect_string_end]
  set steps {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/Y\s+\(} $line -> delay time name]} {
      dict set steps $name $delay
    }
  }
  return $steps
}

proc stream_input_ports {} {
  set block [ord::get_db_block]
  return [lsort [lmap bterm [$block getBTerms] {
    if {![string match pkt_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    $bterm getName
  }]]
}

proc stream_chain_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach name [stream_input_ports] {
    lappend found {*}[stream_input_chain [$block findBTerm $name]]
  }
  return $found
}

# the worst hold and setup slack over the pkt_* inputs, and the hold buffers on their chains
proc report_stream_inputs {stage} {
  set holds {}
  set setups {}
  foreach name [stream_input_ports] {
    set port [get_ports $name]
    lappend holds [get_property $port slack_min]
    lappend setups [get_property $port slack_max]
  }
  set count [llength [lmap inst [stream_chain_buffers] { if {![string match hold* [$inst getName]]} continue; set inst }]]
  puts [format "stream inputs %s: %d, hold at least %.1f ps, setup at least %.1f ps, %d hold buffers" \
    $stage [llength $holds] [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::min {*}$setups] $count]
}

# Fits each input's hold buffers to its need at FF, on this session's timing. While the hold
# slack stays above margin, hold buffers are cut, those with the largest delay at SS first, and
# the RVT ones left move to SLVT (about 30% less delay at FF, 35% less at SS). With add given, an
# input whose hold slack is under it takes BUFx2 SLVT hold buffers ahead of its chain, about
# 9.8 ps each at FF and 18.1 ps at SS, up to margin, as far as its setup slack keeps 5 ps.
# Returns the number of cells cut, moved or added.
proc fit_stream_hold {margin add stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set removed 0
  set swapped 0
  set added 0
  foreach name [stream_input_ports] {
    set bterm [$block findBTerm $name]
    set port [get_ports $name]
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    set chain [stream_input_chain $bterm]
    set buffers [lmap inst $chain { if {![string match hold* [$inst getName]]} continue; set inst }]

    if {$add ne "" && $hold < $add} {
      set count [expr {int(ceil(($margin - $hold) / 9.8))}]
      while {$count > 0 && $setup - 18.1 * $count < 5.0} {
        incr count -1
      }
      puts [format "stream hold %s: %-14s hold %6.1f ps, setup %6.1f ps, %d hold buffers, %d added" \
        $stage $name $hold $setup [llength $buffers] $count]
      set first [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : ""}]
      if {$first eq ""} {
        error "stream hold: $name has no buffer to add hold buffers ahead of"
      }
      set location [[lindex $chain 0] getLocation]
      for {set index 0} {$index < $count} {incr index} {
        set net [$first getNet]
        set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] stream_hold_[incr ::stream_hold_index]]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block stream_hold_[set ::stream_hold_index]_net]
        $output setSigType SIGNAL
        $first disconnect
        $first connect $output
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        set first [$inst findITerm A]
        incr added
      }
      continue
    }

    if {![llength $buffers]} {
      continue
    }
    set fast [path_increments $port min FF]
    set slow [path_increments $port max SS]
    set spare [expr {$hold - $margin}]
    set ranked {}
    foreach inst $buffers {
      set key [$inst getName]
      if {![dict exists $fast $key] || ![dict exists $slow $key]} {
        error "stream hold: $key is on no worst path from $name"
      }
      lappend ranked [list $inst [dict get $fast $key] [dict get $slow $key]]
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    set cut {}
    set gain 0.0
    foreach entry $ranked {
      lassign $entry inst fast_delay slow_delay
      if {$spare >= $fast_delay + 1.0} {
        lappend cut $inst
        set spare [expr {$spare - $fast_delay - 1.0}]
        set gain [expr {$gain + $slow_delay}]
      }
    }
    set swap {}
    foreach entry $ranked {
      lassign $entry inst fast_delay slow_delay
      if {$inst in $cut || ![string match *_R [[$inst getMaster] getName]]} {
        continue
      }
      set loss [expr {0.3 * $fast_delay}]
      if {$spare >= $loss + 1.0} {
        lappend swap $inst
        set spare [expr {$spare - $loss - 1.0}]
        set gain [expr {$gain + 0.35 * $slow_delay}]
      }
    }
    if {![llength $cut] && ![llength $swap]} {
      continue
    }
    puts [format "stream hold %s: %-14s hold %6.1f ps, setup %6.1f ps, %d hold buffers, %d removed, %d to SLVT, about %.1f ps of setup back" \
      $stage $name $hold $setup [llength $buffers] [llength $cut] [llength $swap] $gain]
    foreach inst $cut {
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
    foreach inst $swap {
      $inst swapMaster [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
      incr swapped
    }
  }
  puts "stream hold $stage: $removed hold buffers removed, $swapped moved to SLVT, $added added"
  report_stream_inputs $stage
  return [expr {$removed + $swapped + $added}]
}
set ::stream_hold_index 0

# lockup latches on the top's scan links, returning their number
# A link gets a latch when its capture clock comes later than its launch clock at FF by more
# than threshold ps plus the link's own delay. The arrivals are those of the hold check, early
# at the launch and late at the capture, less the difference on the part of the tree that both
# share. They come from the clock_arrival procs that the SDC sources, so the SDC must have been
# read and the clocks propagated. Each link gets a row in report, if one is named.
proc insert_lockup_latches {threshold {report ""}} {
  set block [ord::get_db_block]
  set corners {FF SS}
  if {[info commands ::clock_arrival::edges] eq ""} {
    error "lockup latches: no clock_arrival procs, so the SDC has not been read"
  }

  # top scan flops
  set points {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^SDF([HL])} [[[$iterm getInst] getMaster] getName] -> edge]} {
      dict set points [$iterm getInst] [dict create kind flop pin $pin edge $edge net [$iterm getNet] \
        output [[$pin instance] find_pin QN]]
    }
  }

  # partition chain outputs
  # Such an output counts as a flop clocked at the pin's arrival plus the view's shortest clock
  # tree path. Its link delay runs from the longest clock tree path, the latest that any of the
  # partition's flops can launch, to the top flop's scan input.
  set views {}
  foreach lib $::env(MACRO_LIBS_SLOW) {
    foreach corner $corners {
      set path [string map [list _SS.lib _$corner.lib] $lib]
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {![regexp {cell\s*\(\s*"?([^")]+)} $text -> cell]} {
        error "lockup latches: no cell in $path"
      }
      foreach body [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
        regexp {^"?([^")]+)} $body -> pin
        foreach side {min max} {
          set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
          if {[regexp $pattern $body -> value]} {
            dict set views $cell tree $pin $corner $side $value
          }
        }
        if {[regexp {related_pin : "([^"]+)";\s*timing_type : (rising|falling)_edge;} $body -> clock sense]} {
          dict set views $cell arcs $pin [list $clock $sense]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![$inst isBlock] || ![dict exists $views $cell tree] || ![dict exists $views $cell arcs]} {
      continue
    }
    dict for {pin arc} [dict get $views $cell arcs] {
      set output [$inst findITerm $pin]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign $arc clock sense
      set point [dict create kind partition]
      foreach corner $corners {
        if {![dict exists $views $cell tree $clock $corner max]} {
          error "lockup latches: the view of $cell gives no clock tree path for $clock at $corner"
        }
        dict set point offset$corner [dict get $views $cell tree $clock $corner min]
        dict set point longest$corner [dict get $views $cell tree $clock $corner max]
      }
      set clock_pin [get_pins [$inst getName]/$clock]
      dict set points $output [dict merge $point [dict create pin $clock_pin edge [expr {$sense eq "rising" ? "H" : "L"}] \
        net [[$inst findITerm $clock] getNet] output [[$clock_pin instance] find_pin $pin]]]
    }
  }

  # links, from each scan input back through buffers and inverters
  set links {}
  dict for {inst point} $points {
    if {[dict get $point kind] ne "flop"} {
      continue
    }
    set load [$inst findITerm SI]
    set hops {}
    while {1} {
      set net [$load getNet]
      if {$net eq "NULL"} {
        error "lockup latches: the scan input of [$inst getName] is open"
      }
      lappend hops [list $net $load]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
        if {[llength $ports] != 1} {
          error "lockup latches: nothing drives the scan input of [$inst getName]"
        }
        set source [lindex $ports 0]
        break
      }
      set cell [$driver getInst]
      if {[dict exists $points $cell]} {
        set source $cell
        break
      }
      if {[dict exists $points $driver]} {
        set source $driver
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        error "lockup latches: the scan input of [$inst getName] comes through [$cell getName]"
      }
      set load [$cell findITerm A]
    }
    dict set links $inst [list $source $hops]
  }

  # chain ends at the scan outputs
  set ends {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {[dict exists $points $cell]} {
        dict set ends [$bterm getName] $cell
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }

  # clock paths, from each clock pin back to the source
  set upstream {}
  dict for {key point} $points {
    set pin [dict get $point pin]
    set walk {}
    while {![dict exists $upstream $pin]} {
      lappend walk $pin
      set next ""
      set edges [[lindex [$pin vertices] 0] in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[sta::is_clock [$edge from_pin]]} {
          set next [$edge from_pin]
          break
        }
      }
      $edges finish
      if {$next eq ""} {
        break
      }
      set pin $next
    }
    set tail [expr {[dict exists $upstream $pin] ? [dict get $upstream $pin] : {}}]
    foreach step [lreverse $walk] {
      set tail [linsert $tail 0 $step]
      dict set upstream $step $tail
    }
  }

  # The hold check takes the pessimism out where the two clock paths part.
  set common {}
  dict for {inst link} $links {
    set source [lindex $link 0]
    if {![dict exists $points $source]} {
      continue
    }
    set shared {}
    foreach pin [dict get $upstream [dict get $points $inst pin]] {
      dict set shared $pin 1
    }
    foreach pin [dict get $upstream [dict get $points $source pin]] {
      if {[dict exists $shared $pin]} {
        dict set common $inst $pin
        break
      }
    }
  }

  # early and late arrivals in ps at the active edge
  sta::worst_slack_cmd max
  set times {}
  set wanted {}
  dict for {key point} $points {
    dict set wanted [list [dict get $point pin] [dict get $point edge]] 1
  }
  dict for {inst pin} $common {
    dict set wanted [list $pin [dict get $points [lindex [dict get $links $inst] 0] edge]] 1
  }
  foreach key [dict keys $wanted] {
    lassign $key pin edge
    set transition [expr {$edge eq "H" ? "rise" : "fall"}]
    set clocks {}
    foreach side {min max} {
      dict for {tag time} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
        lassign $tag clock corner mark
        if {$mark eq $transition} {
          dict set times $key $corner $side [expr {$time * 1e12}]
          dict set clocks $clock 1
        }
      }
    }
    if {[dict size $clocks] != 1} {
      error "lockup latches: [get_full_name $pin] is reached by [dict size $clocks] clocks"
    }
    dict set times $key clock [lindex [dict keys $clocks] 0]
  }
  set arrivals {}
  dict for {key point} $points {
    set pin [list [dict get $point pin] [dict get $point edge]]
    set record [dict merge $point [dict create clock [dict get $times $pin clock]]]
    foreach corner $corners {
      set offset [expr {[dict exists $point offset$corner] ? [dict get $point offset$corner] : 0.0}]
      dict set record early$corner [expr {[dict get $times $pin $corner min] + $offset}]
      dict set record late$corner [expr {[dict get $times $pin $corner max] + $offset}]
      dict set record $corner [expr {([dict get $record early$corner] + [dict get $record late$corner]) / 2}]
    }
    dict set arrivals $key $record
  }

  # The scan ports' budgets refer to the mean arrival of their clock.
  set means {}
  foreach corner $corners {
    set sums {}
    dict for {key record} $arrivals {
      if {[dict get $record kind] eq "flop"} {
        dict lappend sums [dict get $record clock] [dict get $record $corner]
      }
    }
    dict for {clock values} $sums {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }

  # skews
  # The report gives the skew between mean arrivals, as the tree reports do, and the hold skew
  # that the rule uses. A link between opposite edges has half a cycle for hold already. A scan
  # port has no top flop at its far end, so its skew is taken against the mean and only reported.
  set rows {}
  set needed {}
  set crossing 0
  set kinds {}
  set worst {}
  dict for {inst link} [dict merge $links $ends] {
    lassign $link source hops
    set delay 0.0
    set hold ""
    if {[dict exists $ends $inst]} {
      set launch [dict get $arrivals $source]
      set capture [dict merge [dict get $means [dict get $launch clock]] [dict create kind port net NULL]]
      set to $inst
      set from [$source getName]
    } elseif {[dict exists $arrivals $source]} {
      set launch [dict get $arrivals $source]
      set capture [dict get $arrivals $inst]
      set to [$inst getName]
      set from [expr {[dict get $launch kind] eq "flop" ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
      if {![dict exists $common $inst]} {
        error "lockup latches: the clocks of [$inst getName] and its launching point share no path"
      }
      set branch [dict get $times [list [dict get $common $inst] [dict get $launch edge]] FF]
      set hold [expr {[dict get $capture lateFF] - [dict get $launch earlyFF] - [dict get $branch max] + [dict get $branch min]}]
      set earliest {}
      foreach pin [list [[[dict get $capture output] instance] find_pin SI] [dict get $launch output]] {
        set rise [get_property $pin arrival_min_rise]
        set fall [get_property $pin arrival_min_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
          error "lockup latches: no arrival at [get_full_name $pin]"
        }
        lappend earliest [expr {min($rise, $fall)}]
      }
      if {[dict get $launch kind] eq "flop"} {
        set delay [expr {[lindex $earliest 0] - [lindex $earliest 1]}]
      } elseif {[dict get $launch edge] eq "H"} {
        set delay [expr {[lindex $earliest 0] - [dict get $launch earlyFF] + [dict get $launch offsetFF] - [dict get $launch longestFF]}]
      } else {
        error "lockup latches: $from is launched by a falling edge"
      }
    } else {
      set capture [dict get $arrivals $inst]
      set launch [dict merge [dict get $means [dict get $capture clock]] [dict create kind port net NULL]]
      set to [$inst getName]
      set from $source
    }
    set kind [expr {"port" in [list [dict get $launch kind] [dict get $capture kind]] ? "port" : [dict get $launch kind]}]
    dict incr kinds $kind
    set skews {}
    foreach corner $corners {
      dict set skews $corner [expr {[dict get $capture $corner] - [dict get $launch $corner]}]
    }
    if {$hold eq ""} {
      set hold [dict get $skews FF]
    }
    set other [expr {[dict get $launch net] ne [dict get $capture net]}]
    incr crossing $other
    set action ""
    if {[dict exists $launch edge] && [dict exists $capture edge] && [dict get $launch edge] ne [dict get $capture edge]} {
      set action "half cycle"
    } elseif {$hold > $threshold + $delay} {
      set action [expr {$kind eq "port" ? "port, no latch" : "latch"}]
    }
    if {$action eq "latch"} {
      dict set needed $inst [list $launch $hops]
    }
    set group [expr {$action eq "latch" ? "latched" : "left"}]
    foreach corner $corners {
      if {![dict exists $worst $group $corner] || [dict get $skews $corner] > [lindex [dict get $worst $group $corner] 0]} {
        dict set worst $group $corner [list [dict get $skews $corner] $to]
      }
    }
    if {![dict exists $worst $group hold] || $hold > [lindex [dict get $worst $group hold] 0]} {
      dict set worst $group hold [list $hold $to]
    }
    lappend rows [list $hold [format "%-52s %-52s %-9s %-5s %7.1f %7.1f %7.1f %7.1f  %s" $to $from $kind \
      [expr {$other ? "other" : "same"}] [dict get $skews FF] [dict get $skews SS] $hold $delay $action]]
  }

  # latches
  # Each latch goes in at the last net on the way back that has other loads too, so that the
  # cells it moves behind serve its link alone. It stands beside the driver of that net, mostly
  # the launching flop, whose clock net it joins with no clock wire across the link. The wire
  # on to the capturing flop is on a half-cycle path.
  set latched {}
  dict for {inst record} $needed {
    lassign $record launch hops
    set index 0
    while {$index < [llength $hops] - 1} {
      set net [lindex $hops $index 0]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        break
      }
      incr index
    }
    lassign [lindex $hops $index] net load
    set master [expr {[dict get $launch edge] eq "H" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R"}]
    set name lockup_[string map {. _ [ _ ] _ \\ {} / _ $ _} [$inst getName]]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_q]

    # The partition trunk's leaves are do-not-touch, and ODB refuses a new pin on them
    # (ODB-0373), so the flag is cleared for the connection and set again.
    set clock_net [dict get $launch net]
    set kept [$clock_net isDoNotTouch]
    $clock_net setDoNotTouch 0
    [$latch findITerm CLK] connect $clock_net
    $clock_net setDoNotTouch $kept
    [$latch findITerm D] connect $net
    $load disconnect
    $load connect $output
    [$latch findITerm Q] connect $output

    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set group [[$driver getInst] getGroup]
    if {![[$driver getInst] isBlock] && $group ne "NULL"} {
      $group addInst $latch
    }
    dict incr latched $master
  }

  # summary
  set lines {}
  lappend lines [format "lockup latches: %d links at the top (%s), %d between different clock nets" \
    [llength $rows] [join [lmap {kind number} $kinds { format "%d %s" $number $kind }] ", "] $crossing]
  lappend lines [format "lockup latches: %d inserted (%s), where the hold skew at FF is over %.1f ps and the link's delay" \
    [dict size $needed] [join [lmap {master number} $latched { format "%d %s" $number $master }] ", "] $threshold]
  foreach group {latched left} {
    foreach key [concat $corners hold] {
      if {[dict exists $worst $group $key]} {
        lassign [dict get $worst $group $key] skew name
        lappend lines [format "lockup latches: worst %s %s %.1f ps, to %s" \
          [expr {$key eq "hold" ? "hold skew at FF" : "skew at $key"}] \
          [expr {$group eq "latched" ? "of the latched links" : "left without a latch"}] $skew $name]
      }
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$report ne ""} {
    set handle [open $report w]
    puts $handle [join $lines \n]
    puts $handle [format "\n%-52s %-52s %-9s %-5s %7s %7s %7s %7s  %s" capture launch kind net "FF ps" "SS ps" \
      "hold ps" "link ps" action]
    puts $handle [join [lmap row [lsort -real -decreasing -index 0 $rows] { lindex $row 1 }] \n]
    close $handle
  }
  return [dict size $needed]
}

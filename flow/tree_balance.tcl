# core_clk balance between the levels, before hold repair
# The partition's flops count at their clock pin plus the midpoint of the insertion range of the
# partition's view at the same corner. The packet stream's pin flops are those that the pkt_*
# inputs reach and that drive pkt_ready.
proc view_insertion {corner} {
  set path [string map [list _SS.lib _$corner.lib] [lsearch -inline $::env(MACRO_LIBS_SLOW) *pwe_port*]]
  set handle [open $path]
  set view [read $handle]
  close $handle
  set range {}
  foreach side {min max} {
    set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $view -> time]} {
      error "no $side clock tree path for core_clk in $path"
    }
    lappend range $time
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

proc clock_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The flops that a port's net reaches through buffers, inverters and hold cells, forward from an
# input or backward from an output.
proc stream_flops {net backward} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$backward} {
      set iterms [expr {[$net getFirstOutput] eq "NULL" ? {} : [list [$net getFirstOutput]]}]
    } else {
      set iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [expr {$backward ? [[$inst findITerm A] getNet] : [[$inst getFirstOutput] getNet]}]
      }
    }
  }
  return $flops
}

proc rising_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    error "no core_clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc report_tree_balance {path stage} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]

  set by_iterm {}
  dict for {pin corners} $registers {
    dict set by_iterm [sta::sta_to_db_pin $pin] $corners
  }
  set stream {}
  foreach bterm [$block getBTerms] {
    if {![string match pkt_* [$bterm getName]]} {
      continue
    }
    foreach inst [stream_flops [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]] {
      set iterm [$inst findITerm CLK]
      if {![dict exists $by_iterm $iterm]} {
        error "packet stream flop [$inst getName] has no core_clk arrival"
      }
      dict set stream [$inst getName] [dict get $by_iterm $iterm]
    }
  }
  if {![dict size $stream]} {
    error "no packet stream pin flops found"
  }
  set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "pwe_port" ? [clock_pin [get_cells [$inst getName]] core_clk] : [continue]} }]
  set handle [open $path a]
  set failed 0
  foreach corner {SS FF} {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set inside [view_insertion $corner]
    set flops [lmap pin $partitions { expr {[rising_arrival $pin $corner] + $inside} }]
    set partition_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set offsets [lmap corners [dict values $stream] { expr {[dict get $corners $corner] * 1e12 - $top_mean} }]
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    set levels [expr {abs($partition_mean - $top_mean) <= 20.0 ? "meets" : "misses"}]
    set pins [expr {max(-$early, $late) <= 30.0 ? "meets" : "misses"}]
    if {$levels eq "misses" || $pins eq "misses"} {
      incr failed
    }
    puts $handle [format "%s %s: top registers %d, mean %.1f ps; partition flops mean %.1f ps (pins %.1f to %.1f, view %.1f), %+.1f ps, %s 20 ps" \
      $stage $corner [llength $times] $top_mean $partition_mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
      $inside [expr {$partition_mean - $top_mean}] $levels]
    puts $handle [format "%s %s: packet stream pin flops %d, %+.1f to %+.1f ps from the top mean, %s 30 ps" \
      $stage $corner [dict size $stream] $early $late $pins]
  }
  close $handle
  return $failed
}

# clock pins whose slew at SS would break the 60 ps limit at TT. The kit's SLVT clock buffers
# and clock gates give 1.36 to 1.48 times their TT output slew at SS, so 80 ps at SS stands in.
proc report_clock_slew {path stage} {
  set slews {}
  set worst {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        lappend slews $slew
        if {$slew > 80.0} {
          dict set worst [$net getName] [expr {max($slew, [expr {[dict exists $worst [$net getName]] ? [dict get $worst [$net getName]] : 0}])}]
        }
      }
    }
  }
  set over [llength [lmap slew $slews { expr {$slew > 80.0 ? 1 : [continue]} }]]
  set handle [open $path a]
  puts $handle [format "%s SS: clock pins %d, slew at most %.1f ps, %d over 80 ps on %d nets" $stage [llength $slews] \
    [tcl::mathfunc::max {*}$slews] $over [dict size $worst]]
  dict for {name slew} $worst {
    puts $handle [format "  %-50s %.1f ps" $name $slew]
  }
  close $handle
  return $over
}

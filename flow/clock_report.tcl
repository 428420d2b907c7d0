# insertion and skew over register clock pins, by clock and corner
# Each pin counts at the mean of its early and late arrival, so that the derates are not read as skew.
proc report_clock_tree {path} {
  set handle [open $path a]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set early [tcl::mathfunc::min {*}$values]
      set late [tcl::mathfunc::max {*}$values]
      puts $handle [format "%-9s %-3s sinks %5d  insertion %6.1f ps  skew %6.1f ps" $clock $corner \
        [llength $values] [expr {$late * 1e12}] [expr {($late - $early) * 1e12}]]
    }
  }
  close $handle
}

# clock nets whose pins span more than limit um (half the perimeter of their box), written to
# path and to the log, with their count
proc report_long_clock_nets {path limit} {
  set handle [open $path a]
  set long 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $limit} {
      puts $handle [format "long clock net %-40s %3d pins  %6.1f um" [$net getName] [llength $xs] $span]
      incr long
    }
  }
  puts $handle [format "clock nets over %.0f um: %d" $limit $long]
  close $handle
  puts [format "clock nets over %.0f um: %d" $limit $long]
  return $long
}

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

set script [file normalize [info script]]
set checks [file dirname $script]

proc fail {message} {
  puts "lane_report: FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path]} {
      fail "$name names a missing file $path"
    }
  }
  return $::env($name)
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -dictionary $result]
}

# early and late arrival at a pin by launching clock edge and transition
proc arrivals {pin} {
  set text [sta::redirect_string_begin; report_arrival $pin; sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "cannot read arrival line '$line' at [get_full_name $pin]"
    }
    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
    foreach transition {rise fall} {
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {$early ne "---"} {
        dict set found [list $clock $edge] $transition [list $early $late]
      }
    }
  }
  return $found
}

set sheet [expr {[info exists ::env(LANE_SHEET)] ? $::env(LANE_SHEET) : "build/checks/lane_timing.txt"}]

# each corner runs in a session of its own and adds its rows to the sheet
if {![info exists ::env(CORNER)]} {
  file mkdir [file dirname $sheet]
  set handle [open $sheet w]
  puts $handle [format "%-4s  %-10s  %-6s  %-4s  %8s  %8s  %8s  %s" port line corner edge early_ps late_ps limit_ps result]
  close $handle
  set seconds [expr {[info exists ::env(SESSION_SECONDS)] ? $::env(SESSION_SECONDS) : 3600}]
  set failed {}
  foreach corner {SS FF} {
    set ::env(CORNER) $corner
    if {[catch {exec timeout $seconds [info nameofexecutable] -no_init -exit $script >@ stdout 2>@ stderr} message options]} {
      set code [dict get $options -errorcode]
      if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
        puts "lane_report: [string tolower $corner] session ended without a verdict ($code)"
      }
      lappend failed [string tolower $corner]
    }
  }
  if {[llength $failed]} {
    puts "lane_report: FAIL at [join $failed { and }], table in $sheet"
    exit 1
  }
  puts "lane_report: PASS, table in $sheet"
  exit 0
}

set corner [string tolower $::env(CORNER)]
if {[catch {exec python3 $checks/targets.py lane.window_ns} window]} {
  fail $window
}
set window [expr {$window * 1000.0}]

# libraries
if {$corner eq "ss"} {
  set cell_libs [need LIB_SLOW]
} else {
  set cell_libs [need LIB_FAST]
}
foreach lib [concat $cell_libs [need MACRO_LIBS]] {
  read_liberty $lib
}

# netlists
read_verilog [need TOP_NETLIST]
read_verilog [need PORT_NETLIST]
link_design hopea_pwe
set partitions [get_cells -filter "ref_name == pwe_port" *]
if {![llength $partitions]} {
  fail "hopea_pwe holds no pwe_port instance"
}

# parasitics
# the two levels are joined into one flat file first, because OpenSTA keeps only
# one level's network for a net through a partition pin
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/checks/flat"}]
file mkdir $work
set flat_spef $work/hopea_pwe_$corner.spef
if {[catch {exec python3 $checks/stitch_spef.py --top [need TOP_SPEF_$::env(CORNER)] --block [need PORT_SPEF_$::env(CORNER)] \
    --out $flat_spef {*}[names $partitions]} message]} {
  fail $message
}
read_spef $flat_spef
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> listed partial]} {
  fail "cannot read the parasitic annotation report"
}

# A driver whose net has no load needs no parasitics (the tree's dummy loads and unused
# macro outputs), so only loaded drivers count.
# the report lists unannotated drivers first, then the partial ones
set first [string range $annotation 0 [string first "partially" $annotation]]
set unannotated 0
foreach line [lrange [split $first \n] 0 end-1] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the driver $name of the parasitic annotation report"
  }
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr unannotated
  }
}
if {$unannotated} {
  fail "$corner: $unannotated loaded drivers have no parasitics"
}

# functional constraints
set constraints [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc $constraints/hopea_pwe.func.sdc
if {![file isfile $sdc]} {
  fail "missing constraints $sdc"
}
set clock_tree_built 1
read_sdc $sdc

# each line is compared with the txc edge launched by the same pclk edge, early
# with early and late with late, so that the shared pclk tree cancels out
set handle [open $sheet a]
set ports 0
set misses 0
set worst 0.0
for {set port 0} {$port < 8} {incr port} {
  set txc [get_ports -quiet txc$port]
  if {![llength $txc]} {
    continue
  }
  incr ports
  set lines [concat [names [get_ports txd${port}*]] txsoc$port txpar$port]
  if {[llength $lines] != 18} {
    fail "port $port has [llength $lines] lane outputs, expected 18"
  }
  set reference [arrivals $txc]
  foreach line $lines {
    set data [arrivals [get_ports $line]]
    foreach edge {rise fall} {
      set key [list pclk$port $edge]
      set txc_key [list txc$port $edge]
      if {![dict exists $reference $txc_key $edge]} {
        fail "no $edge of txc$port at its pin ($corner)"
      }
      if {![dict exists $data $key]} {
        fail "$line is not launched by the $edge of pclk$port ($corner)"
      }
      lassign [dict get $reference $txc_key $edge] txc_early txc_late
      set offsets {}
      dict for {transition times} [dict get $data $key] {
        lassign $times early late
        lappend offsets [expr {$early - $txc_early}] [expr {$late - $txc_late}]
      }
      set offsets [lsort -real $offsets]
      set early [lindex $offsets 0]
      set late [lindex $offsets end]
      set result pass
      if {abs($early) > $window || abs($late) > $window} {
        set result FAIL
        incr misses
      }
      set worst [expr {max($worst, abs($early), abs($late))}]
      puts $handle [format "%-4d  %-10s  %-6s  %-4s  %8.1f  %8.1f  %8.1f  %s" $port $line $corner $edge \
        $early $late $window $result]
    }
  }
}
close $handle

puts [format "lane_report: %s, %d lanes, worst offset %.1f ps against %.1f ps, %d misses" \
  $corner $ports $worst $window $misses]
if {$partial} {
  puts "lane_report: note: $partial drivers have parasitics in part"
}
if {$misses} {
  fail "$corner: $misses line edges outside the window"
}
if {$ports != 8} {
  fail "$corner: found $ports lanes, expected 8"
}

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
  # a pin on no net comes back as the handle NULL
  if {![llength $net] || $net eq "NULL"} {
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

# lane checks
# The window is applied here from the limit, so the result does not rest on the lane lines of
# the SDC. Uncertainty, derates and clock propagation still come from the SDC, as in sign-off.
set lanes {}
set lane_ports {}
set lane_of {}
set txc_ports {}
for {set port 0} {$port < 8} {incr port} {
  if {![llength [get_clocks -quiet txc$port]]} {
    continue
  }
  set lines [get_ports "txd$port\[*\] txsoc$port txpar$port"]
  if {[llength $lines] != 18} {
    fail "port $port has [llength $lines] lane outputs, expected 18"
  }
  dict set lanes $port [names $lines]
  foreach line [names $lines] {
    dict set lane_of $line $port
  }
  lappend lane_ports {*}$lines
  lappend txc_ports [get_ports txc$port]
  set_output_delay -clock txc$port -max [expr {-$window}] $lines
  set_output_delay -clock txc$port -min $window $lines
  set_output_delay -clock txc$port -clock_fall -max [expr {-$window}] -add_delay $lines
  set_output_delay -clock txc$port -clock_fall -min $window -add_delay $lines
  set_multicycle_path -setup 0 -to $lines
  set_multicycle_path -hold -1 -to $lines
  set_false_path -rise_from [get_clocks pclk$port] -fall_to [get_clocks txc$port]
  set_false_path -fall_from [get_clocks pclk$port] -rise_to [get_clocks txc$port]
}

# conditions of the run, for the data sheet
set notes {}
foreach name {TOP_NETLIST PORT_NETLIST} {
  lappend notes "[string tolower $name] [need $name]"
}
lappend notes "top_spef [need TOP_SPEF_$::env(CORNER)]" "port_spef [need PORT_SPEF_$::env(CORNER)]" "sdc $sdc"
lappend notes "libraries [llength $cell_libs] cell files and [llength [need MACRO_LIBS]] SRAM files, first [lindex $cell_libs 0]"
set loads {}
foreach object [concat $lane_ports $txc_ports] {
  lappend loads [expr {[sta::port_ext_pin_cap $object max] * 1e15}]
}
lappend notes [format "load_ff %.2f %.2f" [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]

# OpenSTA has no query for a clock's uncertainty, so it is read back from the constraints as
# the session holds them. A clock without one is written without a line.
set written $work/lane_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
foreach object $txc_ports {
  set clock [get_full_name $object]
  set setup 0.0
  set hold 0.0
  foreach {-> sides value} [regexp -all -inline -line "^set_clock_uncertainty (-setup |-hold |)(\[0-9.\]+) $clock\$" $text] {
    if {$sides ne "-hold "} {
      set setup $value
    }
    if {$sides ne "-setup "} {
      set hold $value
    }
  }
  lappend notes [format "uncertainty_ps %s %.2f %.2f" $clock $setup $hold]
}
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(set_timing_derate\s.*)$} $line -> derate]} {
    lappend notes "derate $derate"
  }
}
close $handle

# worst path to each line by txc edge
# A line's late offset is the window less its setup slack and its early offset is its hold
# slack less the window. Both carry the txc uncertainty, the OCV derates and the pessimism
# removal of the shared pclk tree, as the sign-off checks do.
set offsets {}
set txc_times {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -to $lane_ports -group_path_count 100000 -endpoint_path_count 16] {
    # the margin is the max delay for setup and the negated min delay for hold
    set margin [expr {[$path margin] * 1e12}]
    if {abs($margin + $window) > 0.01} {
      fail "[get_full_name [$path pin]] has a $side output delay of [expr {abs($margin)}] ps, not $window ps"
    }
    set slack [expr {[$path slack] * 1e12}]
    set offset [expr {$side eq "max" ? $window - $slack : $slack - $window}]
    set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    set key [list [get_full_name [$path pin]] $edge $side]
    if {![dict exists $offsets $key]} {
      dict set offsets $key $offset
    } elseif {$side eq "max"} {
      dict set offsets $key [expr {max($offset, [dict get $offsets $key])}]
    } else {
      dict set offsets $key [expr {min($offset, [dict get $offsets $key])}]
    }

    # txc's own edge after the pclk edge at the pins, early from setup and late from hold
    set latency [expr {[$path target_clk_delay] * 1e12}]
    set key [list [dict get $lane_of [get_full_name [$path pin]]] $edge]
    if {![dict exists $txc_times $key $side]} {
      dict set txc_times $key $side $latency
    } elseif {$side eq "max"} {
      dict set txc_times $key $side [expr {min($latency, [dict get $txc_times $key $side])}]
    } else {
      dict set txc_times $key $side [expr {max($latency, [dict get $txc_times $key $side])}]
    }
  }
}

# table
set handle [open $sheet a]
foreach note $notes {
  puts $handle "# $corner $note"
}
set misses 0
set worst 0.0
set worst_line none
dict for {port lines} $lanes {
  foreach line $lines {
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $offsets [list $line $edge $side]]} {
          fail "no $side path to $line at the $edge of txc$port ($corner)"
        }
      }
      set early [dict get $offsets [list $line $edge min]]
      set late [dict get $offsets [list $line $edge max]]
      set result pass
      if {$early < -$window || $late > $window} {
        set result FAIL
        incr misses
      }
      if {max(abs($early), abs($late)) > $worst} {
        set worst [expr {max(abs($early), abs($late))}]
        set worst_line "$line $edge"
      }
      # two decimals, so that an offset just past the window keeps its sign in the data sheet
      puts $handle [format "%-4d  %-10s  %-6s  %-4s  %8.2f  %8.2f  %8.1f  %s" $port $line $corner $edge \
        $early $late $window $result]
    }
  }

  # txc rows count from the pclk edge at its pin and have no window
  foreach edge {rise fall} {
    foreach side {max min} {
      if {![dict exists $txc_times [list $port $edge] $side]} {
        fail "no txc$port latency at its $edge edge ($corner)"
      }
    }
    puts $handle [format "%-4d  %-10s  %-6s  %-4s  %8.2f  %8.2f  %8s  %s" $port txc$port $corner $edge \
      [dict get $txc_times [list $port $edge] max] [dict get $txc_times [list $port $edge] min] - reference]
  }
}
close $handle

set ports [dict size $lanes]
puts [format "lane_report: %s, %d lanes, worst offset %.1f ps (%s) against %.1f ps, %d misses" \
  $corner $ports $worst $worst_line $window $misses]
if {$partial} {
  puts "lane_report: note: $partial drivers have parasitics in part"
}
if {$misses} {
  fail "$corner: $misses line edges outside the window"
}
if {$ports != 8} {
  fail "$corner: found $ports lanes, expected 8"
}

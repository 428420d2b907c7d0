set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
  puts "liberty_vs_flat: FAIL: $message"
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

set work [expr {[info exists ::env(LIBERTY_FLAT_WORK)] ? $::env(LIBERTY_FLAT_WORK) : "build/checks/liberty_vs_flat"}]
set classes {pin_to_flop flop_to_pin crossing}

# The flat session picks the paths and the view session times them again through the same
# pins. Each runs in a process of its own, because the two links of hopea_pwe cannot share one.
if {![info exists ::env(LIBERTY_FLAT_SESSION)]} {
  foreach name {LIB_SLOW LIB_FAST MACRO_LIBS TOP_NETLIST PORT_NETLIST TOP_SPEF_SS TOP_SPEF_FF
      PORT_SPEF_SS PORT_SPEF_FF PORT_LIB_SS PORT_LIB_FF} {
    need $name
  }
  file mkdir $work
  set seconds [expr {[info exists ::env(SESSION_SECONDS)] ? $::env(SESSION_SECONDS) : 3600}]
  foreach corner {SS FF} {
    foreach session {flat view} {
      set stem $work/$session.[string tolower $corner]
      file delete $stem.tcl
      set ::env(LIBERTY_FLAT_SESSION) $session
      set ::env(CORNER) $corner
      set failed [catch {exec timeout $seconds [info nameofexecutable] -no_init -exit $script > $stem.log 2>@1}]
      set handle [open $stem.log]
      foreach line [split [read $handle] \n] {
        if {[string match liberty_vs_flat:* $line]} {
          puts $line
        }
      }
      close $handle
      if {$failed || ![file isfile $stem.tcl]} {
        fail "$session [string tolower $corner] session ended without its slacks (log $stem.log)"
      }
      set handle [open $stem.tcl]
      dict set results $corner $session [read $handle]
      close $handle
    }
  }

  # table
  set rows {}
  foreach corner {SS FF} {
    set flat [dict get $results $corner flat]
    set view [dict get $results $corner view]
    if {[dict get $flat references] ne [dict get $view references]} {
      puts "liberty_vs_flat: note: [string tolower $corner] port budgets count from\
        [dict get $flat references] flat and [dict get $view references] through the view"
    }
    foreach class $classes {
      if {![dict exists $flat picks $class] || ![dict exists $view slacks $class]} {
        fail "[string tolower $corner] has no $class row"
      }
      set pick [dict get $flat picks $class]
      set through [dict get $view slacks $class]
      lappend rows [list [string map {_ " "} [dict get $pick name]] [dict get $pick start] [dict get $pick end] \
        [string tolower $corner] [dict get $pick check] $through [dict get $pick slack] [expr {$through - [dict get $pick slack]}]]
      puts "liberty_vs_flat: [string map {_ " "} [dict get $pick name]] [string tolower $corner]: through\
        [dict get $pick through] ([dict get $pick transition]), launch [dict get $pick launch], capture [dict get $pick capture]"
    }
  }
  set widths {5 10 8 6 5}
  foreach row $rows {
    set widths [lmap width $widths value [lrange $row 0 4] { expr {max($width, [string length $value])} }]
  }
  lassign $widths class_width start_width end_width corner_width check_width
  set layout "%-${class_width}s  %-${start_width}s  %-${end_width}s  %-${corner_width}s  %-${check_width}s  %8s  %8s  %10s"
  puts [format $layout class startpoint endpoint corner check view_ps flat_ps difference]
  foreach row $rows {
    lassign $row class start end corner check through flat difference
    puts [format $layout $class $start $end $corner $check [format %.1f $through] [format %.1f $flat] [format %+.1f $difference]]
  }
  puts "liberty_vs_flat: [llength $rows] paths timed through the views and flat"
  exit 0
}

set session $::env(LIBERTY_FLAT_SESSION)
set corner $::env(CORNER)
set scene "$session [string tolower $corner]"
sta::set_thread_count 4

# libraries
# The kit's libraries are read as they are. The flat check's copies without clock gate conditions
# change only shift timing, where scan_en is 1, and the views hold func mode alone.
if {$corner eq "SS"} {
  set cell_libs [need LIB_SLOW]
} else {
  set cell_libs [need LIB_FAST]
}
foreach lib [concat $cell_libs [need MACRO_LIBS]] {
  read_liberty $lib
}
if {$session eq "view"} {
  read_liberty [need PORT_LIB_$corner]
}

# netlists
read_verilog [need TOP_NETLIST]
if {$session eq "flat"} {
  read_verilog [need PORT_NETLIST]
}
link_design hopea_pwe
set partitions [get_cells -filter "ref_name == pwe_port" *]
if {![llength $partitions]} {
  fail "$scene: hopea_pwe holds no pwe_port instance"
}
set partition_names [lsort -dictionary [lmap partition $partitions { get_full_name $partition }]]

# parasitics
if {$session eq "flat"} {
  file mkdir $work
  set flat_spef $work/hopea_pwe_[string tolower $corner].spef
  if {[catch {exec python3 $root/checks/stitch_spef.py --top [need TOP_SPEF_$corner] --block [need PORT_SPEF_$corner] \
      --out $flat_spef {*}$partition_names} message]} {
    fail "$scene: $message"
  }
  read_spef $flat_spef
} else {
  read_spef [need TOP_SPEF_$corner]
}

# constraints
# The partitions and SRAMs are kept out of at_mean_arrival while the SDC is read, as sign-off
# keeps its blocks out. A partition's hierarchical pins are cut by disabling them, but a view's
# clock pin, like an SRAM clock pin, still takes its clock and is held at 0 instead.
set ::clock_tree_built 1
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set held {}
foreach sram $srams {
  lappend held {*}[get_pins -quiet -of_objects $sram -filter "is_register_clock == 1"]
}
set partition_pins [get_pins -of_objects $partitions]
if {$session eq "flat"} {
  set_disable_timing $partition_pins
} else {
  lappend held {*}[get_pins [concat {*}[lmap name $partition_names { list $name/core_clk $name/pclk }]]]
}
if {[llength $held]} {
  set_case_analysis 0 $held
}
read_sdc $root/constraints/hopea_pwe.func.sdc
if {$session eq "flat"} {
  unset_disable_timing $partition_pins
}
if {[llength $held]} {
  unset_case_analysis $held
}

# The flat constraints are read in both sessions, as the flat check reads them, so that the two
# differ only by the view.
set flat_sdc $root/constraints/hopea_pwe.flat.sdc
if {![file isfile $flat_sdc]} {
  fail "$scene: missing constraints $flat_sdc"
}
read_sdc $flat_sdc

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if {[regexp {^([^,]+),(.*)$} $key -> clock pin]} {
    puts "liberty_vs_flat: $scene: $clock port budgets count from $pin"
    lappend references $clock $pin
  }
}

# paths
if {$corner eq "SS"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}

proc partition_of {name} {
  set parts [split $name /]
  if {[llength $parts] > 2 && [lindex $parts 0] in $::partition_names} {
    return [lindex $parts 0]
  }
  return ""
}

proc register_clock {pin} {
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
}

proc launch {path} {
  set tag [[lindex [get_property $path points] 0] tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock edge]} {
    fail "$::scene: cannot read the launching clock from the tag $tag"
  }
  return "$clock [expr {$edge eq "^" ? "rise" : "fall"}]"
}

proc capture {path} {
  set edge [$path target_clk_edge]
  if {$edge eq "NULL" || $edge eq ""} {
    return none
  }
  return "[get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
}

proc slack {path} {
  set value [expr {[$path slack] * 1e12}]
  if {abs($value) > 1e6} {
    fail "$::scene: path to [get_full_name [get_property $path endpoint]] has no constrained slack"
  }
  return $value
}

# The hierarchical pin where the path crosses the partition edge is found on the top net at the
# crossing, since path points are leaf pins only.
proc crossing_pin {path} {
  set previous ""
  set previous_level ""
  foreach point [get_property $path points] {
    set pin [$point pin]
    set level [partition_of [get_full_name $pin]]
    if {$previous ne "" && $level ne $previous_level} {
      set partition [expr {$level ne "" ? $level : $previous_level}]
      set top_pin [expr {$level eq "" ? $pin : $previous}]
      set found {}
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $top_pin]] {
        set name [get_full_name $candidate]
        if {[string match $partition/* $name] && [llength [split $name /]] == 2} {
          lappend found $name
        }
      }
      if {[llength $found] != 1} {
        fail "$::scene: [llength $found] pins of $partition on the net of [get_full_name $top_pin]"
      }
      return [list [lindex $found 0] [expr {[$point edge] eq "^" ? "rise" : "fall"}]]
    }
    set previous $pin
    set previous_level $level
  }
  return ""
}

proc report_path {path file} {
  set options {-format full_clock_expanded -fields {slew cap input_pins hier_pins fanout} -digits 1}
  sta::parse_report_path_options report_path options full 0
  sta::redirect_file_begin $file
  sta::report_path_ends [list $path]
  sta::redirect_file_end
}

if {$session eq "flat"} {
  proc pins {patterns} {
    set names {}
    foreach partition $::partition_names {
      foreach pattern $patterns {
        lappend names $partition/$pattern
      }
    }
    return [get_pins $names]
  }

  proc pick {class paths} {
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set start_inside [expr {[partition_of $start] ne ""}]
      set end_inside [expr {[partition_of $end] ne ""}]
      set end_port [llength [get_ports -quiet $end]]
      set start_register [expr {![llength [get_ports -quiet $start]] && [llength [register_clock $start]]}]
      switch $class {
        pin_to_flop { set fits [expr {!$start_inside && $start_register && $end_inside}] }
        flop_to_pin { set fits [expr {$start_inside && !$end_inside && !$end_port}] }
        crossing { set fits [expr {[$path is_path_delay] && [lindex [launch $path] 0] ne [lindex [capture $path] 0]}] }
        lane { set fits [expr {$start_inside && $end_port}] }
      }
      if {!$fits} {
        continue
      }
      set crossing [crossing_pin $path]
      if {$crossing eq ""} {
        continue
      }
      return [list $path $crossing]
    }
    return ""
  }

  # Path ends last only until the next search, so each class is picked and read straight away.
  proc record {name file paths} {
    set found [pick $name $paths]
    if {$found eq ""} {
      return ""
    }
    lassign $found path crossing
    set delay [$path is_path_delay]
    set start [get_property $path startpoint]
    set from ""
    if {[partition_of [get_full_name $start]] eq ""} {
      set from [get_full_name [register_clock $start]]
    }
    report_path $path $file
    return [dict create name $name check [expr {$delay ? "max delay" : $::check}] side [expr {$delay ? "max" : $::side}] \
      start [get_full_name $start] from $from end [get_full_name [get_property $path endpoint]] \
      through [lindex $crossing 0] transition [lindex $crossing 1] launch [launch $path] capture [capture $path] \
      slack [slack $path]]
  }

  set clock_pins [lmap pin [pins {core_clk pclk}] { get_full_name $pin }]
  set edge_pins {}
  foreach pin $partition_pins {
    if {[get_full_name $pin] ni $clock_pins} {
      lappend edge_pins $pin
    }
  }
  set search [list -path_delay $side -sort_by_slack -group_path_count 50]
  set stem $work/flat.[string tolower $corner]
  set picks {}
  dict set picks pin_to_flop [record pin_to_flop $stem.pin_to_flop.rpt \
    [find_timing_paths {*}$search -through [pins {cb_* enq_* cfg_req cfg_write cfg_addr* cfg_wdata* core_rst_n}]]]
  dict set picks flop_to_pin [record flop_to_pin $stem.flop_to_pin.rpt \
    [find_timing_paths {*}$search -through [pins {deq_* cfg_ack cfg_rdata*}]]]

  # crossings that the constraints bound by set_max_delay, which have no hold check
  set worst ""
  foreach {from to} {core_clk pclk* pclk* core_clk core_clk hclk hclk core_clk} {
    set file $stem.crossing.[string map {* ""} $from]_[string map {* ""} $to].rpt
    set found [record crossing $file [find_timing_paths -path_delay max -from [get_clocks $from] -through $edge_pins \
      -to [get_clocks $to] -sort_by_slack -group_path_count 50]]
    if {$found ne "" && ($worst eq "" || [dict get $found slack] < [dict get $worst slack])} {
      set worst $found
      set worst_report $file
    }
  }
  if {$worst ne ""} {
    dict set picks crossing $worst
    file copy -force $worst_report $stem.crossing.rpt
  } else {
    puts "liberty_vs_flat: $scene: no path between two clocks passes a partition pin, so the lane takes the crossing row"
    dict set picks crossing [record lane $stem.crossing.rpt [find_timing_paths {*}$search -to [get_clocks txc*]]]
  }
  dict for {class pick} $picks {
    if {$pick eq ""} {
      fail "$scene: no [string map {_ " "} $class] path"
    }
  }
  set handle [open $work/flat.[string tolower $corner].tcl w]
  puts $handle [dict create picks $picks references $references]
  close $handle
  exit 0
}

# view session
set handle [open $work/flat.[string tolower $corner].tcl]
set picks [dict get [read $handle] picks]
close $handle
set slacks {}
dict for {class pick} $picks {
  set rf [dict get $pick transition]
  set search [list -path_delay [dict get $pick side]]
  if {[dict get $pick from] ne ""} {
    lappend search -from [get_pins [dict get $pick from]]
  }

  # the view's own pin is the endpoint of an input path
  if {$class eq "pin_to_flop"} {
    lappend search -${rf}_to [get_pins [dict get $pick through]]
  } else {
    set end [get_ports -quiet [dict get $pick end]]
    if {![llength $end]} {
      set end [get_pins [dict get $pick end]]
    }
    lappend search -${rf}_through [get_pins [dict get $pick through]] -to $end
  }
  set timed ""
  foreach path [find_timing_paths {*}$search -sort_by_slack -group_path_count 16 -endpoint_path_count 16] {
    if {[launch $path] eq [dict get $pick launch] && [capture $path] eq [dict get $pick capture]} {
      set timed $path
      break
    }
  }
  if {$timed eq ""} {
    fail "$scene: no path through [dict get $pick through] launched by [dict get $pick launch] and captured by\
      [dict get $pick capture]"
  }
  dict set slacks $class [slack $timed]
  report_path $timed $work/view.[string tolower $corner].$class.rpt
}
set handle [open $work/view.[string tolower $corner].tcl w]
puts $handle [dict create slacks $slacks references $references]
close $handle
exit 0

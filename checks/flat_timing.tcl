set script [file normalize [info script]]
set checks [file dirname $script]

proc fail {message} {
  puts "flat_timing: FAIL: $message"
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

# every mode and corner runs in a session of its own, because a second SDC
# would add to the first rather than replace it
if {![info exists ::env(MODE)]} {
  set seconds [expr {[info exists ::env(SESSION_SECONDS)] ? $::env(SESSION_SECONDS) : 3600}]
  set failed {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      if {[catch {exec timeout $seconds [info nameofexecutable] -no_init -exit $script >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
          puts "flat_timing: $mode [string tolower $corner] session ended without a verdict ($code)"
        }
        lappend failed "$mode [string tolower $corner]"
      }
    }
  }
  if {[llength $failed]} {
    puts "flat_timing: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set scene "$mode [string tolower $corner]"

# limits
set limits {}
foreach clock {core_clk pclk} {
  foreach key {skew_ns insertion_ns} {
    if {[catch {exec python3 $checks/targets.py clock.$clock.$key} value]} {
      fail $value
    }
    dict set limits $clock $key [expr {$value * 1000.0}]
  }
}

# libraries
# Libraries with clock gates are read from a copy whose gate output arcs have no condition. The
# kit's gates time CLK to GCLK by an unconditional arc, the only one with a rising GCLK, beside a
# fall arc under "ENA + !ENA SE". With scan_en at 1 OpenSTA disables the unconditional arc, which
# left every register behind a gate without its active edge in shift.
# The same pass names each gate cell and its clock pin, since OpenSTA has no query for either.
proc unconditional_gates {path copy} {
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  if {[string first clock_gate_out_pin $text] < 0} {
    return [list $path 0 {}]
  }

  # when lines in the timing groups of a clock gate output pin are left out
  set kept {}
  set depth 0
  set pin_depth -1
  set gate_pin 0
  set timing_depth -1
  set dropped 0
  set cell ""
  set pin ""
  set gates {}
  foreach line [split $text \n] {
    regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell
    if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set gates $cell ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
      set pin_depth $depth
      set gate_pin 0
    } elseif {$pin_depth >= 0 && [regexp {^\s*clock_gate_clock_pin\s*:\s*true} $line]} {
      dict set gates $cell $pin
    } elseif {$pin_depth >= 0 && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_pin 1
    } elseif {$gate_pin && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
    } elseif {$gate_pin && $depth == $timing_depth + 1 && [regexp {^\s*when\s*:} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= $timing_depth} {
      set timing_depth -1
    }
    if {$depth <= $pin_depth} {
      set pin_depth -1
      set gate_pin 0
    }
  }
  if {$depth != 0} {
    error "unbalanced braces in $path"
  }
  dict for {cell pin} $gates {
    if {$pin eq ""} {
      error "clock gate $cell has no clock_gate_clock_pin"
    }
  }
  set handle [open $copy wb]
  puts -nonewline $handle [join $kept \n]
  close $handle
  return [list $copy $dropped $gates]
}

if {$corner eq "SS"} {
  set cell_libs [need LIB_SLOW]
} else {
  set cell_libs [need LIB_FAST]
}
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/checks/flat"}]
file mkdir $work
set gate_arcs 0
set gate_cells {}
foreach lib $cell_libs {
  set copy $work/[file tail [string map {.gz {}} $lib]]
  if {[catch {unconditional_gates $lib $copy} result]} {
    fail "cannot copy $lib: $result"
  }
  lassign $result path dropped gates
  incr gate_arcs $dropped
  set gate_cells [dict merge $gate_cells $gates]
  read_liberty $path
}
foreach lib [need MACRO_LIBS] {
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
set flat_spef $work/hopea_pwe_[string tolower $corner].spef
if {[catch {exec python3 $checks/stitch_spef.py --top [need TOP_SPEF_$corner] --block [need PORT_SPEF_$corner] \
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
  fail "$scene: $unannotated loaded drivers have no parasitics"
}

# constraints
set constraints [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc $constraints/hopea_pwe.$mode.sdc
set flat_sdc $constraints/hopea_pwe.flat.sdc
foreach file [list $sdc $flat_sdc] {
  if {![file isfile $file]} {
    fail "missing constraints $file"
  }
}
set clock_tree_built 1

# The partition pins are disabled and the SRAM clock pins held at 0 while the SDC is read, so
# that at_mean_arrival takes the mean over the top's own registers, as sign-off does with both
# as blocks. A disabled SRAM clock pin would still take its clock, hence the case analysis.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set sram_clocks {}
foreach sram $srams {
  set sram_clocks [concat $sram_clocks [get_pins -quiet -of_objects $sram -filter "is_register_clock == 1"]]
}
set partition_pins [get_pins -of_objects $partitions]
set_disable_timing $partition_pins
if {[llength $sram_clocks]} {
  set_case_analysis 0 $sram_clocks
}
read_sdc $sdc
unset_disable_timing $partition_pins
if {[llength $sram_clocks]} {
  unset_case_analysis $sram_clocks
}
read_sdc $flat_sdc

# port budgets by clock
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    if {[regexp {^([^,]+),(.*)$} $key -> clock pin]} {
      puts "flat_timing: $scene: $clock port budgets count from $pin"
    }
  }
}

puts "flat_timing: $scene, [llength $partitions] partitions, [llength [get_cells -hierarchical *]] instances,\
  $gate_arcs clock gate arcs without condition"
set missed {}

# crossings
# A generated clock belongs to the domain of the clock at its source pin, which OpenSTA gives
# only through write_sdc.
set written $work/constraints_[string map {" " _} $scene].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set generated {}
foreach line [split [read $handle] \n] {
  if {[string match create_generated_clock* $line]} {
    if {![regexp {\-name (\S+) .*-source \[get_(?:ports|pins) \{?([^\]\}]+)\}?\]} $line -> clock source]} {
      fail "cannot read the generated clock in '$line' of $written"
    }
    dict set generated $clock [string trim $source]
  }
}
close $handle
set domains {}
foreach clock [names [all_clocks]] {
  dict set domains $clock $clock
}
for {set pass 0} {$pass < [dict size $generated]} {incr pass} {
  dict for {clock source} $generated {
    foreach master [names [all_clocks]] {
      if {$master ne $clock && $source in [names [get_property [get_clocks $master] sources]]} {
        dict set domains $clock [dict get $domains $master]
      }
    }
  }
}

# Every path between two domains must be bounded by a max delay and have no hold check. OpenSTA
# groups max-delay paths apart from the capture clock's group, so any path that one search
# returns outside that group is timed as a single-cycle path.
set bounded 0
foreach domain [lsort -unique [dict values $domains]] {
  set inside [dict keys [dict filter $domains value $domain]]
  set outside [dict keys [dict filter $domains script {clock root} { expr {$root ne $domain} }]]
  if {![llength $outside]} {
    continue
  }
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from [get_clocks $inside] -to [get_clocks $outside] \
        -group_path_count 1 -endpoint_path_count 1] {
      if {$side eq "max" && [$path is_path_delay]} {
        incr bounded
        continue
      }
      set edge [$path target_clk_edge]
      set capture [expr {$edge eq "NULL" || $edge eq "" ? "an output" : [get_name [$edge clock]]}]
      set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      if {$side eq "max"} {
        lappend missed "crossing from $domain to $capture is timed as a single-cycle path, $ends"
      } else {
        lappend missed "crossing from $domain to $capture has a hold check, $ends"
      }
    }
  }
}
puts "flat_timing: $scene: [dict size $domains] clocks in [llength [lsort -unique [dict values $domains]]] domains,\
  crossings from $bounded domains bounded by a max delay"

# slack by clock
# Paths are taken in slack order over every path group, because the first group returned
# is often the max delay group of a crossing and not the worst path of the clock.
puts [format "%-10s %10s %10s  %s" clock setup_ps hold_ps "worst setup path; worst hold path"]
foreach clock [names [all_clocks]] {
  set row [format "%-10s" $clock]
  set where {}
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_clocks $clock] -sort_by_slack] 0]
    if {$path eq ""} {
      append row [format " %10s" none]
      lappend where none
      lappend missed "$clock has no $check path"
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    append row [format " %10.1f" $slack]
    lappend where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    if {$slack < 0} {
      lappend missed [format "%s %s slack %.1f ps" $clock $check $slack]
    }
  }
  puts "$row  [join $where {; }]"
}

# clock gates
set gate_pins {}
if {[dict size $gate_cells]} {
  set filter [join [lmap cell [dict keys $gate_cells] { string cat "ref_name == " $cell }] " || "]
  foreach gate [get_cells -hierarchical -quiet -filter $filter *] {
    set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == [dict get $gate_cells [get_property $gate ref_name]]"]
    if {![llength $pin]} {
      fail "clock gate [get_full_name $gate] has no clock pin"
    }
    lappend gate_pins $pin
  }
}

# clock arrival at every register and clock gate
# a pin's latency is the mean of its early and late arrival, so that the
# OCV derates do not count as skew
proc latency {pin edge offset} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no $edge arrival at [get_full_name $pin]"
  }

  # the edge is missing where case analysis blocks it
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    lappend ::unreached [get_full_name $pin]
    return ""
  }
  return [expr {($late + $early) / 2.0 - $offset}]
}

proc register_latencies {clock left_out} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach {edge option offset} [list rise -rise_clock 0.0 fall -fall_clock [expr {$period / 2.0}]] {
    foreach pin [all_registers $option $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $left_out $name]} {
        continue
      }
      set value [latency $pin $edge $offset]
      if {$value ne ""} {
        lappend found [list $value $name]
      }
    }
  }
  return $found
}

# a gate's latch closes on the rising edge at its clock pin
proc gate_latencies {clock pins} {
  set found {}
  foreach pin $pins {
    if {$clock ni [names [get_property $pin clocks]]} {
      continue
    }
    set value [latency $pin rise 0.0]
    if {$value ne ""} {
      lappend found [list $value [get_full_name $pin]]
    }
  }
  return $found
}

# skew and insertion
# SRAM clock pins are hung early on purpose and are judged against their drivers below. The
# write clock of a register file has no clock-to-output arc, so the pins are taken from the
# views' clock attribute rather than from is_register_clock.
set sram_pins {}
foreach sram $srams {
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $sram] -filter "is_clock == 1"] {
    lappend sram_pins {*}[get_pins -of_objects $sram -filter "lib_pin_name == [get_name $port]"]
  }
}
set sram_names {}
foreach pin $sram_pins {
  dict set sram_names [get_full_name $pin] 1
}
set unreached {}
puts [format "%-10s %9s %6s %11s %8s %6s %12s %6s  %s" clock registers gates earliest_ps skew_ps limit insertion_ps limit result]
set pclks [names [get_clocks -quiet pclk*]]
if {![llength $pclks]} {
  fail "$scene: no pclk clock is defined"
}
foreach clock [concat core_clk $pclks] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$scene: clock $clock is not defined"
  }
  set registers [register_latencies $clock $sram_names]
  if {![llength $registers]} {
    fail "$scene: $clock reaches no register"
  }
  if {$clock eq "core_clk"} {
    set kind core_clk
    set gates [gate_latencies $clock $gate_pins]
    set gate_count [llength $gates]
    set core_register_items $registers
    set core_gate_items $gates
    set core_registers {}
    foreach item $registers {
      dict set core_registers [lindex $item 1] [lindex $item 0]
    }
  } else {
    set kind pclk
    set gates {}
    set gate_count -
  }
  set arrivals [lsort -real -index 0 [concat $registers $gates]]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set skew [expr {$latest - $earliest}]
  set skew_limit [dict get $limits $kind skew_ns]
  set insertion_limit [dict get $limits $kind insertion_ns]
  set result pass
  if {$skew > $skew_limit} {
    lappend missed [format "%s skew %.1f ps, limit %.1f ps" $clock $skew $skew_limit]
    set result FAIL
  }
  if {$latest > $insertion_limit} {
    lappend missed [format "%s insertion %.1f ps, limit %.1f ps" $clock $latest $insertion_limit]
    set result FAIL
  }
  if {$result eq "FAIL"} {
    append result " (earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1])"
  }
  puts [format "%-10s %9d %6s %11.1f %8.1f %6.1f %12.1f %6.1f  %s" $clock [llength $registers] $gate_count \
    $earliest $skew $skew_limit $latest $insertion_limit $result]
}

# core_clk by level and kind
set partition_names [names $partitions]
set groups {}
foreach {kind items} [list registers $core_register_items "clock gates" $core_gate_items] {
  foreach item $items {
    set level [expr {[lindex [split [lindex $item 1] /] 0] in $partition_names ? "partition" : "top"}]
    dict lappend groups "$level $kind" [lindex $item 0]
  }
}
puts [format "%-22s %7s %11s %9s" core_clk_pins count earliest_ps latest_ps]
foreach group {"top registers" "partition registers" "top clock gates" "partition clock gates"} {
  if {![dict exists $groups $group]} {
    puts [format "%-22s %7d %11s %9s" $group 0 - -]
    continue
  }
  set values [dict get $groups $group]
  puts [format "%-22s %7d %11.1f %9.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# SRAM clock lead over its drivers, ps
# The drivers are the core_clk flops whose outputs reach the inputs that the SRAM view checks
# against this clock pin. Flops of other clocks and input ports are left out.
set lead_min 40.0
set lead_max 60.0
set width [tcl::mathfunc::max 14 {*}[lmap name [dict keys $sram_names] { string length $name }]]
puts [format "%-*s %10s %7s %14s %7s %9s  %s" $width sram_clock_pin arrival_ps drivers driver_mean_ps lead_ps window_ps result]
foreach pin $sram_pins {
  set name [get_full_name $pin]
  if {"core_clk" ni [names [get_property $pin clocks]]} {
    lappend missed "$name sees no core_clk"
    puts [format "%-*s %10s %7s %14s %7s %9s  %s" $width $name - - - - - "FAIL (no core_clk)"]
    continue
  }
  set arrival [latency $pin rise 0.0]
  if {$arrival eq ""} {
    puts [format "%-*s %10s %7s %14s %7s %9s  %s" $width $name - - - - - "FAIL (no rising edge)"]
    continue
  }
  set sram [get_cells -of_objects $pin]
  set inputs {}
  foreach input [get_pins -of_objects $sram -filter "direction == input"] {
    if {[llength [get_timing_edges -from $pin -to $input]]} {
      lappend inputs $input
    }
  }
  set drivers {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $core_registers $start_name]} {
        dict set drivers $start_name [dict get $core_registers $start_name]
      }
    }
  }
  if {![dict size $drivers]} {
    lappend missed "$name has no core_clk flop on its inputs"
    puts [format "%-*s %10.1f %7d %14s %7s %9s  %s" $width $name $arrival 0 - - - "FAIL (no driver)"]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $drivers]] / [dict size $drivers]}]
  set lead [expr {$mean - $arrival}]
  set result pass
  if {$lead < $lead_min || $lead > $lead_max} {
    lappend missed [format "%s leads its drivers by %.1f ps, window %.0f to %.0f ps" $name $lead $lead_min $lead_max]
    set result FAIL
  }
  puts [format "%-*s %10.1f %7d %14.1f %7.1f %9s  %s" $width $name $arrival [dict size $drivers] $mean $lead \
    [format "%.0f-%.0f" $lead_min $lead_max] $result]
}

# pins without a clock
set unclocked {}
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  if {![llength [get_property $pin clocks]]} {
    dict set unclocked [get_full_name $pin] 1
  }
}
set gates_unclocked {}
foreach pin $gate_pins {
  if {![llength [get_property $pin clocks]]} {
    dict set gates_unclocked [get_full_name $pin] 1
  }
}
set unreached [lmap name $unreached {
  if {[dict exists $unclocked $name] || [dict exists $gates_unclocked $name]} continue
  set name
}]
if {[llength $unreached]} {
  lappend missed "[llength $unreached] clock pins miss their active clock edge, first [lindex $unreached 0]"
}
if {[dict size $unclocked]} {
  lappend missed "[dict size $unclocked] register clock pins see no clock, first [lindex [lsort -dictionary [dict keys $unclocked]] 0]"
}
if {[dict size $gates_unclocked]} {
  lappend missed "[dict size $gates_unclocked] clock gate pins see no clock, first [lindex [lsort -dictionary [dict keys $gates_unclocked]] 0]"
}

# verdict
if {$partial} {
  puts "flat_timing: note: $partial drivers have parasitics in part"
}
foreach item $missed {
  puts "flat_timing: $scene: miss: $item"
}
if {[llength $missed]} {
  fail "$scene: [llength $missed] items missed"
}
puts "flat_timing: $scene pass"

# Top, hold stage: the last hold misses at FF, mended on the routed database by moving cells on
# their paths to a slower threshold voltage. The kit's three flavours of a cell share one layout
# (their LEF views differ only in the implant layers of the obstructions), so every wire stands
# as routed and no net is routed again. On the ninth build the stream stage's route left hold at
# FF 0.5 to 2.9 ps short on five paths: a scan link from port_addr[1][9] and four
# line_entry-to-work_copy paths in u_pw_check, each captured through a clock ECO twin leaf.
#
# Each endpoint whose hold slack is under the margin takes, from the endpoint back, the next
# slower flavour of each combinational cell on its worst path (SLVT to LVT, LVT to RVT), and
# after those its launch register, one step at a time. A step stays only where it gains hold
# at that endpoint, every signal pin of the cell keeps the setup guard, and no hold at the
# cell's own pins falls under the margin (or further, where it is under).
# The session holds SS and FF together, which on the eighth build read hold 1.5 to 1.6 ps
# better than the sign-off's one-corner session of FF (ninth build record, packet stream
# inputs), so the margin allows for that.
source flow/libraries.tcl
set out $::env(OUT)

# The stage runs in two sessions. The first (HOLD_STEP=extract) renames nets and extracts the
# routed layout; the extractor drops the router's patches from the database in memory, which cost
# the first hold stage's layout 11 shapes missing from its stream and some 8,000 corner spacing
# markers in the sign-off, so that session writes its database before it extracts, and the
# second session (HOLD_STEP=swap) reads that database and the parasitics.
if {$::env(HOLD_STEP) eq "extract"} {
  read_db $out/$::env(HOLD_INPUT).odb
  # The ECO's clock twins drive nets of their own cells' names (34 on the ninth build). A
  # parasitic file names a net's inner nodes NET:N and a cell's pins CELL:PIN, so such nets'
  # inner nodes were lost on reading (STA-1652, over 1000 times in the stream stage's sessions)
  # and the twins' leaves were timed without their wires. Those nets take a suffix here, as in
  # the final stage, and the routed layout is extracted again with the final stage's rules.
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  puts "hold stage: $renamed nets renamed apart from cells of the same name"
  write_db $out/6_6_hold_renamed.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_6_hold_input.spef
  exit
}

read_db $out/6_6_hold_renamed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $out/6_6_hold_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Shift paths are timed beside the functional ones, as in the ECO and stream stages.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]

# hold margin at FF and setup guard at SS, in ps
set margin 5.0
set guard 10.0

set db [ord::get_db]

proc report_worst {stage} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "hold stage: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# the next slower flavour of a master, or "" for RVT and for cells with no flavour suffix
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set next [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$next eq "NULL" ? "" : $next}]
    }
  }
  return ""
}

# registers, latches and clock gates of the kit, and the macros
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# The setup (max) or hold (min) slack in ps at each signal pin of an instance, clock pins apart:
# a register's data pins take its own checks, which a swap changes too.
proc pin_slacks {inst side} {
  set cell [get_cells [$inst getName]]
  if {$cell eq ""} {
    error "hold stage: no timer cell for [$inst getName]"
  }
  set slacks {}
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    dict set slacks [[$iterm getMTerm] getName] [expr {$slack eq "INF" ? 1e9 : $slack}]
  }
  return $slacks
}

# the instances on an endpoint's worst hold path: combinational ones from the endpoint back,
# then the launch register
proc hold_candidates {end_pin} {
  set ends [sta::find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "hold stage: no hold path to [get_full_name $end_pin]"
  }
  set end [lindex $ends 0]
  set path [$end path]
  set block [ord::get_db_block]
  # The path's pins begin with the launch clock's tree, which is left alone: the data path
  # begins at the startpoint.
  set start [get_full_name [get_property $end startpoint]]
  set pins [$path pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name $end_pin]} {
    set pins [lreverse $pins]
  }
  set names {}
  set insts {}
  set data 0
  foreach pin $pins {
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
      if {!$data} {
        continue
      }
    }
    set name [get_full_name [$pin instance]]
    if {$name ne "" && $name ni $names} {
      lappend names $name
      lappend insts [sta::sta_to_db_inst [$pin instance]]
    }
  }
  if {!$data} {
    error "hold stage: the path to [get_full_name $end_pin] does not pass its startpoint $start"
  }
  # The last instance is the endpoint's own. Names with brackets are looked up through the
  # timer, since the database keeps them escaped.
  set insts [lrange $insts 0 end-1]
  set launch {}
  set logic {}
  foreach inst $insts {
    if {[sequential $inst]} {
      if {![llength $launch] && ![[$inst getMaster] isBlock]} {
        set launch [list $inst]
      }
    } else {
      set logic [linsert $logic 0 $inst]
    }
  }
  return [concat $logic $launch]
}

report_worst routed
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set end_pins {}
foreach end $ends {
  set pin [[$end vertex] pin]
  if {$pin ni $end_pins} {
    lappend end_pins $pin
  }
}
puts "hold stage: [llength $end_pins] endpoints under $margin ps of hold"

set swaps 0
set left 0
foreach end_pin $end_pins {
  set end_name [get_full_name $end_pin]
  set start [get_property $end_pin slack_min]
  set hold $start
  set steps {}
  set progress 1
  while {$hold < $margin && $progress} {
    set progress 0
    foreach inst [hold_candidates $end_pin] {
      set master [$inst getMaster]
      set next [slower_master $master]
      if {$next eq ""} {
        continue
      }
      set holds [pin_slacks $inst min]
      $inst swapMaster $next
      set new_hold [get_property $end_pin slack_min]
      set setup [tcl::mathfunc::min {*}[dict values [pin_slacks $inst max]]]
      # no hold at the cell's own pins may fall under the margin, or further where it is under
      set worse 0
      dict for {name slack} [pin_slacks $inst min] {
        if {$slack < min([dict get $holds $name], $margin) - 0.05} {
          set worse 1
        }
      }
      if {$new_hold <= $hold + 0.05 || $setup < $guard || $worse} {
        $inst swapMaster $master
        continue
      }
      lappend steps [format "%s %s to %s (hold %+.1f ps, setup %.1f ps)" [$inst getName] \
        [$master getName] [$next getName] [expr {$new_hold - $hold}] $setup]
      set hold $new_hold
      incr swaps
      set progress 1
      break
    }
  }
  puts [format "hold stage: %-40s hold %6.1f -> %6.1f ps, %d swaps" $end_name $start $hold [llength $steps]]
  foreach step $steps {
    puts "  $step"
  }
  if {$hold < $margin} {
    incr left
  }
}
puts "hold stage: $swaps swaps, $left endpoints left under $margin ps"
report_worst "swapped (incremental)"
# After many swaps and swaps back the incremental timing read far from a full update on the
# ninth build (-442.3 ps of setup at SS against +5.8 ps), so the stage closes on a full update.
# The steps themselves were judged incrementally.
sta::find_timing -full_update
report_worst swapped

write_db $out/6_6_hold.odb

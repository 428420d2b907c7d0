source flow/libraries.tcl
set out $::env(OUT)
set level $::env(LEVEL)
read_db $out/6_final.odb

# Timing views leave out the port driver, which write_timing_model would count into every arc.
# They also leave out the txc clock, so that txc stays a pclk output in the view and the top
# derives its own txc through that arc.
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^.*txc.*$} $constraints {} constraints
set handle [open $out/abstract.sdc w]
puts $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $out/abstract.sdc

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # pin windows
  # -bloat_occupied_layers writes one obstruction over the whole block on each layer it uses, pins
  # included, and the top's router then finds no access to them (DRT-0073). Each pin gets a window
  # on its own layer and the layer above, three pitches wider than the pin on either side and one
  # pitch deeper, which is the least that gave every pin a via access. Partition shapes of other
  # nets inside a window stay obstructed.
  proc subtract_box {boxes cut} {
    lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
    set pieces {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
        lappend pieces $box
        continue
      }
      set low [expr {max($y1, $cut_y1)}]
      set high [expr {min($y2, $cut_y2)}]
      if {$cut_y1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cut_y1] }
      if {$cut_y2 < $y2} { lappend pieces [list $x1 $cut_y2 $x2 $y2] }
      if {$cut_x1 > $x1} { lappend pieces [list $x1 $low $cut_x1 $high] }
      if {$cut_x2 < $x2} { lappend pieces [list $cut_x2 $low $x2 $high] }
    }
    return $pieces
  }

  proc keep_foreign {net layer box} {
    upvar windows windows kept kept
    if {$layer eq "NULL" || ![dict exists $windows [$layer getName]]} {
      return
    }
    foreach {window bterm} [dict get $windows [$layer getName]] {
      lassign $window x1 y1 x2 y2
      if {[$bterm getNet] ne $net && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        dict lappend kept [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        return
      }
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        foreach open [list $layer [[$layer getUpperLayer] getUpperLayer]] {
          set pitch [$open getPitch]
          set x1 [expr {[$box xMin] == [$die xMin] ? [$die xMin] : max([$die xMin], [$box xMin] - 3 * $pitch)}]
          set y1 [expr {[$box yMin] == [$die yMin] ? [$die yMin] : max([$die yMin], [$box yMin] - $pitch)}]
          set x2 [expr {[$box xMax] == [$die xMax] ? [$die xMax] : min([$die xMax], [$box xMax] + 3 * $pitch)}]
          set y2 [expr {[$box yMax] == [$die yMax] ? [$die yMax] : min([$die yMax], [$box yMax] + $pitch)}]
          dict lappend windows [$open getName] [list $x1 $y1 $x2 $y2] $bterm
        }
      }
    }
  }

  # shapes of other nets near the edges
  set depth 0
  dict for {layer list} $windows {
    foreach {window bterm} $list {
      lassign $window x1 y1 x2 y2
      set depth [expr {max($depth, min($x2 - [$die xMin], [$die xMax] - $x1, $y2 - [$die yMin], [$die yMax] - $y1))}]
    }
  }
  set kept {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set via [expr {[$box isVia] ? ([$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]) : "NULL"}]
        set layers [expr {$via eq "NULL" ? [list [$box getTechLayer]] : [list [$via getBottomLayer] [$via getTopLayer]]}]
        foreach layer $layers {
          keep_foreign $net $layer $box
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box xMin] > [$die xMin] + $depth && [$box yMin] > [$die yMin] + $depth
            && [$box xMax] < [$die xMax] - $depth && [$box yMax] < [$die yMax] - $depth} {
          continue
        }
        set layers [list [$box getTechLayer]]
        if {[$box isVia]} {
          set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
        }
        foreach layer $layers {
          keep_foreign $net $layer $box
        }
      }
    }
  }

  # obstruction rewritten as the block less its windows
  set handle [open $out/$level.lef]
  set lef [read $handle]
  close $handle
  dict for {layer list} $windows {
    set pattern "(\n    LAYER $layer ;\n)     RECT  (\[-0-9. \]+) ;\n"
    if {![regexp $pattern $lef -> head rect]} {
      continue
    }
    set boxes [list [lmap value $rect { expr {round($value * $dbu)} }]]
    foreach {window bterm} $list {
      set boxes [subtract_box $boxes $window]
    }
    if {[dict exists $kept $layer]} {
      lappend boxes {*}[dict get $kept $layer]
    }
    set text ""
    foreach box $boxes {
      append text "     RECT  [join [lmap value $box { expr {$value / double($dbu)} }]] ;\n"
    }
    regsub $pattern $lef "\\1$text" lef
    puts [format "%s: %d pin windows, %d partition shapes kept, %d obstruction rectangles" $layer \
      [expr {[llength $list] / 2}] [expr {[dict exists $kept $layer] ? [llength [dict get $kept $layer]] : 0}] [llength $boxes]]
  }
  set handle [open $out/$level.lef w]
  puts -nonewline $handle $lef
  close $handle
}

# The extractor drops the router's patches, which is harmless here because nothing is written back.
# Its result reaches the timer only through a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Power grid stage, top, in a session of its own after the grid: the supply rails of the rows beside each SRAM must reach the straps.
#
# For the row nearest each SRAM's south and north edge, over the SRAM's width, the largest
# stretch of its rail between two M2 to M3 cuts of the grid's via stacks (counted from the
# nearest cuts beyond the SRAM's ends) must stay within RAIL_GAP_LIMIT um. The eighth build's
# grid, with a 2 um halo all round the SRAMs, left the rail under u_pw_check's SRAM without a cut
# over 40.5 um (the eight bank SRAMs' south rails over 21.6 to 24.3 um), and a clock buffer on
# it read 2.09% of static drop against 1.75% at sign-off. The stage stops on such a rail.
read_db $::env(OUT)/3_pdn.odb
set rail_gap_limit [expr {[info exists ::env(RAIL_GAP_LIMIT)] ? $::env(RAIL_GAP_LIMIT) : 5.4}]

proc rail_cuts {block} {
  # centre y -> list of centre x, over every M2 to M3 via of the supply nets
  set cuts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
          continue
        }
        dict lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}] \
          [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $cuts
}

proc check_rails {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cuts [rail_cuts $block]
  if {![dict size $cuts]} {
    error "pdn rails: no M2 to M3 cut in the supply nets"
  }
  set rows [lmap row [$block getRows] {$row getBBox}]
  set sram 0
  set misses {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    incr sram
    set box [$inst getBBox]
    foreach side {south north} {
      set y ""
      foreach row $rows {
        if {[$row xMax] <= [$box xMin] || [$row xMin] >= [$box xMax]} {
          continue
        }
        if {$side eq "south" && [$row yMax] <= [$box yMin] && ($y eq "" || [$row yMax] > $y)} {
          set y [$row yMax]
        }
        if {$side eq "north" && [$row yMin] >= [$box yMax] && ($y eq "" || [$row yMin] < $y)} {
          set y [$row yMin]
        }
      }
      if {$y eq ""} {
        continue
      }
      # cuts on that rail (within 20 nm of its centre line)
      set xs {}
      dict for {cy list} $cuts {
        if {abs($cy - $y) <= 20} {
          lappend xs {*}$list
        }
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set inside [lsort -integer [lmap x $xs {if {$x > $x0 && $x < $x1} {set x} else continue}]]
      set left [lindex [lsort -integer [lmap x $xs {if {$x <= $x0} {set x} else continue}]] end]
      set right [lindex [lsort -integer [lmap x $xs {if {$x >= $x1} {set x} else continue}]] 0]
      set sequence [concat $left $inside $right]
      if {[llength $sequence] < 2} {
        lappend misses [format "%s %s rail at y = %.3f um: fewer than two cuts" [$inst getName] $side [expr {$y / double($dbu)}]]
        continue
      }
      set gap 0
      foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
        set gap [expr {max($gap, $b - $a)}]
      }
      if {$gap / double($dbu) > $limit} {
        lappend misses [format "%s %s rail at y = %.3f um: %.2f um without a cut" \
          [$inst getName] $side [expr {$y / double($dbu)}] [expr {$gap / double($dbu)}]]
      }
    }
  }
  if {!$sram} {
    error "pdn rails: no SRAM in the design"
  }
  foreach miss $misses {
    puts "pdn rails: $miss"
  }
  if {[llength $misses]} {
    error "pdn rails: [llength $misses] rails beside SRAMs over $limit um without a cut"
  }
  puts "pdn rails: the rails beside $sram SRAMs have a cut at least every $limit um"
}

check_rails $rail_gap_limit

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/4_scan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The scan controls are left free here, so that repair also buffers their nets, which the
# functional case analysis would hide.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The lane window needs propagated clocks, which come with the tree, so it is left out of repair here.
set_false_path -to [get_clocks txc*]

# The nets inside the lane stay unbuffered, so that all 19 lines keep the same cells.
set lane [[ord::get_db_block] findGroup lane]
if {$lane ne "NULL"} {
  foreach inst [$lane getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }
  }
}

# lane cells
# Every lane line gets the same arrangement straight above its pin: the port buffer in the
# fence's first row, the XOR in the second, the rising flop in the third or fourth and the
# falling flop in the fifth or sixth (alternate lines alternate rows, since a flop is wider than
# the pin pitch). The placer had spread them over the fence, and the XOR of txd[8] stood 9 um
# from its buffer, which cost that line 14 ps against txc and left the window 1.5 ps.
if {$lane ne "NULL"} {
  set block [ord::get_db_block]
  set box [lindex [[$lane getRegion] getBoundaries] 0]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set rows {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict set rows [expr {($y - [$box yMin]) / $height}] [list $y [$row getOrient]]
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set bbox [$inst getBBox]
      dict lappend taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
    }
  }
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(txd|txsoc|txpar|txc)} [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend lines [list $x $bterm]
    }
  }
  set index 0
  foreach line [lsort -integer -index 0 $lines] {
    lassign $line x bterm
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    set xor [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set cells [list 0 $buffer 1 $xor]
    foreach pin {A B} {
      set flop [[[[$xor findITerm $pin] getNet] getFirstOutput] getInst]
      set first [expr {[string match SDFH* [[$flop getMaster] getName]] ? 2 : 4}]
      lappend cells [expr {$first + $index % 2}] $flop
    }
    foreach {row inst} $cells {
      lassign [dict get $rows $row] y orient
      set width [[$inst getMaster] getWidth]
      set left [expr {$origin + $site * round(($x - $width / 2 - $origin) / double($site))}]
      for {set step 0} {$step < 40} {incr step} {
        set try [expr {$left + $site * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
        set free 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          break
        }
      }
      if {!$free} {
        error "no room for lane cell [$inst getName] in fence row $row"
      }
      $inst setOrient $orient
      $inst setLocation $try $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $try [expr {$try + $width}]]
    }
    incr index
  }
  puts "lane cells: $index lines placed"
}

# global placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# electrical and setup repair on placement parasitics
estimate_parasitics -placement
# long top-level wires (scan and reset pins to the far partitions) get buffers every 150 um
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Buffer removal in the timing repair can leave a long wire behind a single driver.
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/5_place.odb
write_verilog $out/5_place.v

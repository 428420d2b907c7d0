# Spread a list of port groups evenly along the north or south edge on M5 tracks.
proc place_edge {edge groups start end} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $groups {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / 1000.0 - 0.144 : [$die yMin] / 1000.0 + 0.144}]
  set tracks [expr {int(($end - $start) / 0.048 / [llength $names])}]
  set x [expr {0.012 + 0.048 * ceil(($start - 0.012) / 0.048)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
    set x [expr {$x + 0.048 * $tracks}]
  }
}

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]

# north edge, along the spine
# core_clk sits in the middle of the edge, where the top's tree reaches the partition.
place_edge north {scan_en scan_mode scan_in[0] scan_out[0] core_rst_n rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} \
  2.0 [expr {$width / 2 - 0.5}]
place_edge north {core_clk deq_valid deq_vc* enq_valid enq_vc* cb_valid cb_first cb_vc* cb_data*} \
  [expr {$width / 2}] [expr {$width - 2.0}]

# south edge, lane cluster around pclk
# The 19 lane pins stand 0.96 um apart around the middle to keep their wires alike.
set lane_start [expr {$width / 2 - 10 * 0.96}]
place_edge south {txd[15] txd[14] txd[13] txd[12] txd[11] txd[10] txd[9] txd[8] txsoc txc pclk txpar \
  txd[7] txd[6] txd[5] txd[4] txd[3] txd[2] txd[1] txd[0]} $lane_start [expr {$lane_start + 20 * 0.96}]
place_edge south {scan_in[1] scan_out[1]} [expr {$lane_start - 4.0}] [expr {$lane_start - 2.0}]

# port buffers
# buffer_ports leaves out inputs under case analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] placed x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.0}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${port}_buffer -location $location
}

# lane fence
# Each lane line is an output buffer fed by an XOR of a rising and a falling flop. The 19 of
# them are fenced in one cluster above the lane pins, so that every line sees the same cells
# and nearly the same wires.
set lane_ports [get_ports {txd* txsoc txpar txc}]
set extra {}
foreach port $lane_ports {
  set buffer [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
  set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    lappend extra [$driver getName]
  }
}
# Synthesis left a buffer on some lines only. It goes, so that all 19 lines match.
if {[llength $extra]} {
  remove_buffers {*}$extra
}
set lane_cells {}
foreach port $lane_ports {
  set buffer [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
  set xor [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  lappend lane_cells $buffer $xor
  foreach pin {A B} {
    lappend lane_cells [[[[$xor findITerm $pin] getNet] getFirstOutput] getInst]
  }
}
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set fence_left [expr {round(($lane_start - 1.0) * $dbu)}]
set fence_right [expr {round(($lane_start + 21.0) * $dbu)}]
set region [odb::dbRegion_create $block lane]
odb::dbBox_create $region $fence_left [$core yMin] $fence_right [expr {[$core yMin] + round(8 * 0.27 * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region lane]
foreach inst $lane_cells {
  $group addInst $inst
}
puts "lane fence: [llength $lane_cells] cells"

# line registers
# Every other register on pclk, and its clock gates, stand in one band right above the lane
# fence, so that the tree builds short pclk leaves. In the first full pass the placer put the
# line counters near the north edge, by the FIFO they read, and the tree stage hung them on
# one 111 um leaf with lane flops at the south edge; the ECO's buffers on that wire then
# raised pclk skew from 39 to 105 ps. The band is inclusive: the logic between the registers
# may share it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend sinks $inst {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst getFirstOutput] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}
set line_cells [lmap inst [clock_sinks [[$block findBTerm pclk] getNet]] {
  expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}
}]
set rows 30
set line_left [expr {round(($lane_start - 11.0) * $dbu)}]
set line_right [expr {round(($lane_start + 31.0) * $dbu)}]
set line_bottom [expr {[$core yMin] + round(8 * 0.27 * $dbu)}]
set region [odb::dbRegion_create $block line]
odb::dbBox_create $region $line_left $line_bottom $line_right [expr {$line_bottom + round($rows * 0.27 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region line]
foreach inst $line_cells {
  $group addInst $inst
}
puts [format "line band: %d cells in %.1f x %.2f um" [llength $line_cells] \
  [expr {($line_right - $line_left) / double($dbu)}] [expr {$rows * 0.27}]]

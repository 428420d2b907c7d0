set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 2.0

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance of $master"
  }
  return [lsort -dictionary $names]
}

proc on_track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

# The west edge goes on an M5 track, which puts the partitions' M5 pins on tracks. An SRAM then
# moves by less than one M4 pitch, so that its first signal pin lies on an M4 track, and with it
# every pin at the kit's 0.288 um pitch.
proc place_on_tracks {name x y orient} {
  global halo
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round(([on_track $x] - 0.012) * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$pin getGeometry] 0] getTechLayer]
    if {[$iterm getSigType] ni {POWER GROUND} && [$layer getDirection] eq "HORIZONTAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lassign [$inst getLocation] x_dbu y_dbu
      $inst setLocation $x_dbu [expr {$y_dbu + round(([on_track $centre] - $centre) * $dbu)}]
      break
    }
  }
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

proc place_pins {side patterns from to} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {0.048 * int(($to - $from) / 0.048 / [llength $names])}]
  set along [on_track $from]
  foreach name $names {
    if {$side eq "north"} {
      set edge [expr {[$die yMax] / double([$block getDefUnits]) - 0.144}]
      place_pin -pin_name $name -layer M5 -location [list $along $edge] -pin_size {0.024 0.288} -force_to_die_boundary
    } else {
      set edge [expr {[$die xMin] / double([$block getDefUnits]) + 0.144}]
      place_pin -pin_name $name -layer M4 -location [list $edge $along] -pin_size {0.288 0.024} -force_to_die_boundary
    }
    set along [expr {$along + $step}]
  }
}

# partitions
# 8.64 um is a whole number of rows and of M4 and M6 pitches, and leaves a routing channel with
# a few rows of cells under the partitions.
set ports [instances_of pwe_port]
set port_master [$db findMaster pwe_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set channel [expr {min(10.0, ($core_right - $core_left - 8 * $port_width) / 9.0)}]
if {$channel < 2 * $halo} {
  error [format "core of %.1f um is too narrow for eight partitions" [expr {$core_right - $core_left}]]
}
set row_width [expr {8 * $port_width + 7 * $channel}]
set x [expr {($core_left + $core_right - $row_width) / 2}]
set port_y 8.64
foreach name $ports {
  place_on_tracks $name $x $port_y R0
  set x [expr {$x + $port_width + $channel}]
}
set band_bottom [expr {$port_y + $port_height}]
puts [format "partitions: %.3f x %.3f um, channels %.2f um, north edge at %.2f um" \
  $port_width $port_height $channel $band_bottom]

# lane pins and buffers
# Each lane pin sits straight under the partition pin that drives it, with a port buffer in the
# bottom row between them. Every line of every lane then sees the same cell and the same 8 um of
# wire. The nets on both sides are do-not-touch, and the scan stage marks the buffers too, so
# that repair neither resizes nor removes them and adds nothing in their way.
# The lane window derates a buffer late on the data and early on txc, so it loses about a tenth
# of the buffer delay. The SLVT BUFx4f has the least delay at SS.
set lane_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name $ports {
  set inst [$block findInst $name]
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getBBox] yMin] != $south} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {![regexp {^(txd|txsoc|txpar|txc|pclk)} $port]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      place_pin -pin_name $port -layer M5 -location [list [expr {$x / double($dbu)}] 0.144] -pin_size {0.024 0.288} -force_to_die_boundary
      if {[string match pclk* $port]} {
        continue
      }
      set line [string map {[ _ ] ""} $port]
      set buffer [odb::dbInst_create $block $lane_buffer ${line}_buffer]
      set unbuffered [odb::dbNet_create $block ${line}_unbuffered]
      $iterm disconnect
      $iterm connect $unbuffered
      [$buffer findITerm A] connect $unbuffered
      [$buffer findITerm Y] connect $net
      set left [expr {$x - [$lane_buffer getWidth] / 2}]
      set left [expr {[$core xMin] + $site * round(($left - [$core xMin]) / double($site))}]
      $buffer setLocation $left [$core yMin]
      $buffer setPlacementStatus FIRM
      $net setDoNotTouch 1
      $unbuffered setDoNotTouch 1
    }
  }
}

# cell buffer
# Banks stand in one row at the centre, group 0 west of group 1, each with its pin channel on
# its west side. R0 puts the read data at the south end, facing the egress register. A bank has
# 267 signal pins, and a 14 um channel leaves room for their wires and hold buffers.
set banks [instances_of fakeram_256x128]
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_channel 14.0
set bank_row [expr {8 * ($bank_channel + $bank_width)}]
set macro_top [expr {$core_top - 6.0}]
set bank_y [expr {$macro_top - $bank_height}]
set row_left [expr {($core_left + $core_right - $bank_row) / 2}]
set x [expr {$row_left + $bank_channel}]
foreach name $banks {
  place_on_tracks $name $x $bank_y R0
  set x [expr {$x + $bank_width + $bank_channel}]
}

# tables west of the banks
# From the banks westwards stand the links, queue state, VC table and PW table, the reverse of
# the order in which a cell meets them. The two macros of each pair share a column.
set table_channel 10.0
set x $row_left
foreach master {fakeram7_256x32 fakeregfile_128x64} {
  set macro [$db findMaster $master]
  set x [expr {$x - $table_channel - [$macro getWidth] / double($dbu)}]
  set y $macro_top
  foreach name [instances_of $master] {
    set y [expr {$y - [$macro getHeight] / double($dbu)}]
    place_on_tracks $name $x $y R0
    set y [expr {$y - 5.0}]
  }
}
set macro [$db findMaster fakeram7_256x34]
set x [expr {$x - $table_channel - [$macro getWidth] / double($dbu)}]
place_on_tracks [instances_of fakeram7_256x34] $x [expr {$macro_top - [$macro getHeight] / double($dbu)}] R0

# The PW table is mirrored so that its read data faces pw_check and the packet pins on the
# north edge. Its 512 data pins stand one M4 pitch apart, hence the wider channel.
set macro [$db findMaster fakeram7_64x256]
set x [expr {$x - 20.0 - [$macro getWidth] / double($dbu)}]
place_on_tracks [instances_of fakeram7_64x256] $x [expr {$macro_top - [$macro getHeight] / double($dbu)}] MX
puts [format "macros: banks from %.2f to %.2f um, tables from %.2f um, tops at %.2f um" \
  $row_left [expr {$row_left + $bank_row}] $x $macro_top]

# rows outside the keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# bank channels
# The placer filled each bank's pin channel with logic: on the tenth build's placement, and on a
# trial of it on early partition views (run record "Eleventh top build"), the channels west of
# the first three banks held cells over 57% of their area and about 1,000 hold buffers each at
# global route, against 9% in the channel south of the banks. The global router then took 366
# nets in those channels round the banks, up to eight times their length (setup -433.4 ps and
# hold -291.6 ps after the repairs). A soft blockage over each channel keeps global placement
# out of it, and leaves it to the wires into the bank pins and to the buffers that repair puts
# beside them.
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - round(($bank_channel - $halo) * $dbu)}] [$box yMin] \
    [expr {[$box xMin] - round($halo * $dbu)}] [$box yMax]]
  $blockage setSoft
}
puts "bank channels: [llength $banks] soft placement blockages"

# packet stream on the north edge, over ingress, pw_check and cell_cut
place_pins north {pkt_valid pkt_ready pkt_sop pkt_eop pkt_bcnt* pkt_pw* pkt_data*} \
  [expr {$core_left + 10.0}] $row_left

# west edge, north band only
# Scan pins are lowest, nearest the partitions that most chains pass through, and the
# clocks and resets sit between them and the bus.
place_pins west {scan_in* scan_out* scan_en scan_mode core_clk rst_n hclk ahb_hresetn ahb_hsel ahb_hready
  ahb_hwrite ahb_htrans* ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*} \
  [expr {$band_bottom + 6.0}] [expr {$core_top - 2.0}]

# port buffers
# buffer_ports leaves out inputs under case analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] placed x y
  set location [list [expr {$x / double($dbu) + 3.0}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${port}_buffer -location $location
}

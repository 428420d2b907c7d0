source flow/libraries.tcl
set out $::env(OUT)
read_db $out/5_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um. The trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# lane clock
# The 38 lane flops hang on one buffer of their own inside the fence, and the tree stops at
# its input, so that every edge of every line starts from the same leaf net.
set lane_group [$block findGroup lane]
set lane_flops [lmap inst [$lane_group getInsts] { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
if {[llength $lane_flops] != 38} {
  error "lane fence holds [llength $lane_flops] flops, not 38"
}
set pclk_net [[[lindex $lane_flops 0] findITerm CLK] getNet]
set x 0
set y 0
foreach inst $lane_flops {
  lassign [$inst getLocation] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}

# insert_buffer crashes on these names, so the buffer is made in the database.
set lane_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BUFFER)] lane_clock_buffer]
set lane_net [odb::dbNet_create $block lane_clock]
$lane_net setSigType CLOCK
[$lane_buffer findITerm A] connect $pclk_net
[$lane_buffer findITerm Y] connect $lane_net
foreach inst $lane_flops {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $lane_net
}
$lane_buffer setLocation [expr {$x / 38}] [expr {$y / 38}]
$lane_buffer setPlacementStatus PLACED
$lane_group addInst $lane_buffer
global_connect

# clock gates
# Synthesis gives every clock gate as an RVT ICGx1. The partition's tree is built of the same
# SLVT cells as the top's trunk, register tree and clock gates, so that both levels move alike
# from SS to FF: in the first full pass an LVT tree here against SLVT at the top put the ingress
# pin flops 52 ps before the mean at SS and 67 ps after it at FF.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock gates: $swapped made ICGx4_ASAP7_75t_SL"

# tree
# The builder's dummy loads (275 cells, 22 um2 on the frozen outline) go. Without them skew at
# SS fell from 35 to 28 ps in a trial on the same placement.
set_cts_config -skip_nets lane_clock
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_LEAF_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load

# The builder's latency balancing still put a delay buffer on the skipped lane net in front of
# 31 of the 38 lane flops (txc then came 76 ps after the lines at SS), and stops on the net when
# it is do-not-touch (ODB-0372). Any such buffer goes, and every lane flop hangs on the lane
# buffer again.
set extra {}
foreach inst $lane_flops {
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $lane_net} {
    lappend extra [[[[$pin getNet] getFirstOutput] getInst] getName]
    $pin disconnect
    $pin connect $lane_net
  }
}
foreach name [lsort -unique $extra] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} {
    error "lane clock: $name drives more than the lane flops"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "lane clock: [llength [lsort -unique $extra]] buffers taken off the lane net"
set_propagated_clock [all_clocks]
detailed_placement

# tree before repair
estimate_parasitics -placement
source flow/clock_report.tcl
set report $out/6_1_cts.clock.rpt
file delete $report
report_clock_tree $report
# Every leaf stays within 50 um, so that no clock wire needs a buffer after the tree.
report_long_clock_nets $report 50
report_cts -out_file $out/6_1_cts.cts.rpt

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]

# The scan path leaves each lane flop through a buffer of its own, so that hold repair can
# work on it while the lane nets stay untouched. The buffer stands in the fence's top rows
# over its flop, so that every lane flop drives the same short wire whichever flop comes next.
set master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
set fence_top [expr {[[lindex [[$lane_group getRegion] getBoundaries] 0] yMax] - 2 * 270}]
foreach inst $lane_flops {
  set net [[$inst getFirstOutput] getNet]
  $net setDoNotTouch 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "SI"} {
      continue
    }
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_scan
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set scan_net [odb::dbNet_create $block $name]
    $load disconnect
    $load connect $scan_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $scan_net
    set row [expr {[string match SDFH* [[$inst getMaster] getName]] ? 0 : 270}]
    $buffer setLocation [lindex [$inst getLocation] 0] [expr {$fence_top + $row}]
    $buffer setPlacementStatus PLACED
    $lane_group addInst $buffer
  }
}
global_connect

# The nets inside the lane stay as they are. The lane window is judged one corner at a time,
# because txc mixes the corners in a session that holds both.
foreach inst [$lane_group getInsts] {
  if {![string match *_scan_buffer [$inst getName]]} {
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
  }
}
$lane_net setDoNotTouch 1
set_false_path -to [get_clocks txc*]
source flow/lane.tcl
set lane_cells [lane_masters]

# setup, then hold at SS and FF
estimate_parasitics -placement
# Buffers are never removed, so that every port keeps its buffer.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
# Hold repair alone may use the kit's delay cell, which is smaller and slower than a buffer.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_lane $lane_cells

report_clock_tree $report

write_db $out/6_1_cts.odb

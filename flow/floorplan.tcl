source flow/libraries.tcl
set out $::env(OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# outline
# The core is sized for the scanned netlist: every DFFHQN grows to an SDFH of 1.35 um.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {1.35 * [$master getHeight] / 1e3}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {$cell_area * 100.0 / $::env(UTILISATION)}]
set row 0.27
set site 0.054
set width [expr {sqrt($core_area / $::env(ASPECT))}]

# At the top the width is set by the partitions, which stand in one row with 10 um channels
# and 10 um at both ends.
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "pwe_port" ? $inst : [continue]} }]
if {[llength $partitions]} {
  set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 1e3}]
  set width [expr {[llength $partitions] * ($partition_width + 10.0) + 10.0}]
}
set width [expr {$site * ceil($width / $site)}]
set height [expr {$row * ceil($core_area / $width / $row)}]

# frozen outline
if {[info exists ::env(CORE_SITES)]} {
  set width [expr {$site * $::env(CORE_SITES)}]
}
if {[info exists ::env(CORE_ROWS)]} {
  set height [expr {$row * $::env(CORE_ROWS)}]
}
set margin $::env(CORE_MARGIN)
puts [format "outline: cells %.1f um2, core %.3f x %.2f um, die %.1f um2" $cell_area $width $height \
  [expr {($width + 2 * $margin) * ($height + 2 * $margin)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins and macros
source flow/floorplan_$::env(LEVEL).tcl

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $out/2_floorplan.odb

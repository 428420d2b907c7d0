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

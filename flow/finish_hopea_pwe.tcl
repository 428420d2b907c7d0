source flow/libraries.tcl
set out $::env(OUT)
# The top finishes from its hold stage.
read_db $::env(FINISH_INPUT)

# fill
# Every row is filled with plain fillers. Decaps added after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
# global_connect skips do-not-touch cells (ODB-0383), which left the third build's ECO skew
# buffers with 36 supply pins on no net. Nothing after this stage changes the design, so the
# flag is cleared for the supply ties.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement -verbose

# names
# Verilog keeps nets and cells in one name space. A cell that drives a net of its own name
# reads as a second declaration (Icarus stopped on the third build's final netlist, on the ECO's
# skew buffers), so such a net takes a suffix.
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
puts "finish: $renamed nets renamed apart from cells of the same name"

# final database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# area
report_design_area

# parasitics for flat timing and the lane report
# The kit has one set of extraction rules, so the fast corner's file is the same extraction.
# The extractor drops the router's patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final_SS.spef
file copy -force $out/6_final_SS.spef $out/6_final_FF.spef

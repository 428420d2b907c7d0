source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_4_eco.odb

# lane cells in SLVT
# Every lane cell takes its SLVT twin, which has the same footprint and pins, so the routing
# stands. The lane window is a skew between the lines and txc, and the RVT flops' clock to QN
# differed by 22 ps between a falling line and txc at SS, which left 2.1 ps of the window. On
# the routed partition the SLVT cells left 25.8 ps at SS and 31.3 ps of hold.
set lane [[ord::get_db_block] findGroup lane]
if {$lane ne "NULL"} {
  set swapped 0
  foreach inst [$lane getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} {
        error "lane cell [$inst getName] has no SLVT twin"
      }
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "lane cells: $swapped made SLVT"
}

# fill
# Every row is filled with plain fillers. Decaps added after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# final database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# area
report_design_area

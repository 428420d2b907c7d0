source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_2_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)

# detailed route
# The first pass over the whole top takes about 45 minutes at 12 threads, so the route stops
# after five passes. The ECO stage routes the nets of any markers left again.
detailed_route -output_drc $out/6_3_route_drc.rpt -output_maze $out/6_3_maze.log -verbose 1 \
  -droute_end_iter 5

# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $out/6_3_antenna.rpt

# names of the tree's own buffers
# The tree script names the trunk, SRAM feed and leaf split buffers like their output nets,
# and some split buffers carry a minus sign. A Verilog reader stops at a cell named like a
# net, and a SPEF reader loses the pins of such cells, so they are renamed ahead of the
# extraction below.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set net [$block findNet $name]
  set new [string map {- minus} $name]
  if {$net eq "NULL" && $new eq $name} {
    continue
  }
  if {$net ne "NULL"} {
    $net rename ${new}_net
  }
  if {$new ne $name} {
    $inst rename $new
  }
  incr renamed
}
puts "route: $renamed clock buffers renamed"

write_db $out/6_3_route.odb

# parasitics for the ECO
# The extractor drops the router's patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_3_route.spef

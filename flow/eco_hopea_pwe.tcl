source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_3_route.odb
set block [ord::get_db_block]

# names of the tree's own buffers
# The tree script names the trunk, SRAM feed and leaf split buffers like their output nets,
# and some split buffers carry a minus sign. A Verilog reader stops at a cell named like a
# net, and the SPEF reader loses the pins of such cells, so these cells and nets are renamed.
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
puts "eco: $renamed clock buffers renamed"

# The top's timing misses after routing are not repaired in this stage yet. Another
# incremental detailed route of the whole top takes over an hour, so the routed database
# goes on otherwise unchanged and the misses stand in the sign-off report.
write_db $out/6_4_eco.odb

source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_3_route.odb

# The top's misses after routing are not repaired in this stage yet. Another incremental
# detailed route of the whole top takes over an hour, so the routed database goes on unchanged
# and the misses stand in the sign-off report.
write_db $out/6_4_eco.odb

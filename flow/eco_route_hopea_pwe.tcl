# ECO stage, detailed route: one attempt per session, on the database that the ECO repair (or an
# earlier attempt) left with its changed nets open and their guides in place.
#
# The router can stop some minutes in with DRT-1231, a pin without an access point, on a net
# that the repair did not touch (u_buf_mgr.store_data[241]/SE, seven minutes into the first
# pass of the third build). The router names the pin only in its messages, which are kept for
# that; the log file is not yet written out when the error arrives. Every net of that pin's
# cell then loses its wires, the database is written back, and the session ends with status 3,
# on which the make recipe starts the next attempt (eight at most).
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/6_4_eco_open.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_LAYER)

# The router's first passes go over the whole top however small the change, so this takes about
# as long as the route stage. The stock schedule runs on until no marker is left, or twenty
# passes, so that a route that does not converge still ends and its markers stand in the sign-off
# reports. The fifth build's ECO route, held to ten, ended on one marker after its ninth pass.
utl::teeStringBegin
if {[catch {detailed_route -output_drc $out/6_4_eco_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [utl::teeStringEnd]]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  # The database keeps the escapes of the Verilog names, which the message shows as well.
  set pin [lindex $pins end]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "$message: no cell for $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] routed again for $pin without access point"
    }
  }
  write_db $out/6_4_eco_open.odb
  exit 3
}
utl::teeStringEnd
write_db $out/6_4_eco.odb

# The extractor drops the router's patches, so it runs only after the database is written.
# The constraints come after the parasitics, as in the repair session.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_clocks txc*]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "eco: routed %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -scenes SS

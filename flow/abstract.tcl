source flow/libraries.tcl
set out $::env(OUT)
set level $::env(LEVEL)
read_db $out/6_final.odb

# Timing views leave out the port driver, which write_timing_model would count into every arc.
# They also leave out the txc clock, so that txc stays a pclk output in the view and the top
# derives its own txc through that arc.
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^.*txc.*$} $constraints {} constraints
set handle [open $out/abstract.sdc w]
puts $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $out/abstract.sdc

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# The extractor drops the router's patches, which is harmless here because nothing is written back.
# Its result reaches the timer only through a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

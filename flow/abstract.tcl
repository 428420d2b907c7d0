source flow/libraries.tcl
set out $::env(OUT)
set level $::env(LEVEL)
set corner $::env(CORNER)
read_db $out/5_place.odb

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
read_sdc $out/abstract.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

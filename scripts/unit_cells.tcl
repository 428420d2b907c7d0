yosys -import

# Cell count of each unit, from a synthesis that keeps the hierarchy and maps every module on its
# own (scripts/unit_cells.py sums it). Boundaries stay closed, so the total differs somewhat from
# that of the flat synthesis that the flow uses.
set level $::env(LEVEL)
set libs $::env(LIB_SLOW)
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
foreach lib [split [string trim $::env(MACRO_LIBS)]] { read_liberty -overwrite -lib $lib }
set blackboxes {}
foreach name $::env(BLACKBOXES) { lappend blackboxes --blackboxed-module $name }
read_slang -j $::env(THREADS) --top $level --keep-hierarchy -D SYNTHESIS --ignore-assertions \
  {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

yosys proc
memory_collect
memory_map
opt_clean
synth -top $level -noabc
chformal -remove
delete t:\$print
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap -liberty $::env(LIB_FLOPS) {*}$dont_use
opt
setundef -zero
set handle [open $::env(OUT)/unit_cells.constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
abc -D $::env(CLOCK_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use -constr $::env(OUT)/unit_cells.constr
opt_clean -purge
write_json $::env(OUT)/unit_cells.json

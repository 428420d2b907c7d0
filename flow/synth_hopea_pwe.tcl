yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set libs $::env(LIB_SLOW)
set flop_lib $::env(LIB_FLOPS)
set macro_libs [split [string trim $::env(MACRO_LIBS)]]
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
foreach lib $macro_libs { read_liberty -overwrite -lib $lib }

# rtl
set blackboxes {}
foreach name $::env(BLACKBOXES) { lappend blackboxes --blackboxed-module $name }
read_slang -j $::env(THREADS) --top $level -D SYNTHESIS --ignore-assertions \
  {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Arrays become flops word by word ahead of synth, so that every register keeps its RTL
# name. The memory pass inside synth packs several words into one row named after a single
# word, and the rtl sign-off check pairs registers by name.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# The top copies some registers once for each partition, so that each copy drives one partition
# over a short wire. Synthesis would merge the eight equal copies into one, and it would recode
# the state machines under new flop names. Both are kept as written. The keep attribute alone
# did not hold the copies: the word-width reduction in synth took the eight equal inputs of
# port_rst_n for a sign extension and left one flop (third build), so plain registers are split
# into one-bit cells first.
techmap -map flow/split_dff.v t:\$dff
setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce

# generic synthesis
synth -top $level -flatten -noabc -nofsm
chformal -remove
delete t:\$print

# Flops that no output reads are dropped here, where every flop is one bit and merging is over.
# The keep held them through synth, but the rtl check's reading of the RTL has none of them (the
# head field of u_buf_mgr.previous_data), and it cannot pair them once the scan chain runs through.
setattr -unset keep t:\$_*DFF*
opt_clean
setattr -set keep 1 t:\$_*DFF*
yosys rename -wire
opt -purge

# Each enable gets its own ICG. SE is tied low here and moved to scan_en by the scan step.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops from the first vt only
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# logic mapping at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
abc -D $::env(CLOCK_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/synth_check.rpt check -assert -mapped
foreach lib $macro_libs { lappend lib_args -liberty $lib }
tee -o $out/synth_stat.rpt stat {*}$lib_args
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set gates [llength [tee -q -s result.string select -list t:ICG*]]
set handle [open $out/synth_vt.rpt w]
puts $handle [format "cells %d slvt %d (%.1f%%) clock_gates %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $gates]
close $handle

write_verilog -noexpr -nohex -nodec $out/1_synth.v

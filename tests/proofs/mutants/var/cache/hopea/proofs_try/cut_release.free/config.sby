[options]
mode prove

[engines]
abc pdr

[script]
read_slang  --top miter --compat vcs --ignore-timing hopea_pkg.sv cell_cut.sv cell_cut_mutant.sv miter.sv
prep -top miter
memory_map
opt_clean
setundef -zero -init
async2sync
techmap
opt -fast
setundef -zero

[files]
../../../../rtl/top/hopea_pkg.sv
../../../../rtl/top/cell_cut.sv
cell_cut_mutant.sv
miter.sv

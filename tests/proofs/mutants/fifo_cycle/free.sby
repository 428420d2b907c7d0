[options]
mode prove

[engines]
abc pdr

[script]
read_slang  --top miter --compat vcs --ignore-timing hopea_pkg.sv gate_stub.sv sync_bit.sv port_fifo_write.sv port_fifo_write_mutant.sv miter.sv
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
../../../../rtl/lib/sync_bit.sv
../../../../rtl/port/port_fifo_write.sv
port_fifo_write_mutant.sv
gate_stub.sv
miter.sv

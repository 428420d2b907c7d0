[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top local_miter --compat vcs --ignore-timing icg_model.sv clock_gate.sv local_bad.sv
prep -top local_miter
async2sync
clk2fflogic
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
../../../../rtl/lib/clock_gate.sv
icg_model.sv
local_bad.sv

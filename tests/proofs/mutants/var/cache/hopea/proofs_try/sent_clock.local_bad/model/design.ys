# running in /work/main/tests/proofs/mutants/var/cache/hopea/proofs_try/sent_clock.local_bad/src/
read_slang --top local_miter --compat vcs --ignore-timing icg_model.sv clock_gate.sv local_bad.sv
prep -top local_miter
async2sync
clk2fflogic
techmap
opt -fast
setundef -zero -init
setundef -zero

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il

# running in /work/main/tests/proofs/mutants/var/cache/hopea/proofs_try/cut_release.free/src/
read_slang  --top miter --compat vcs --ignore-timing hopea_pkg.sv cell_cut.sv cell_cut_mutant.sv miter.sv
prep -top miter
memory_map
opt_clean
setundef -zero -init
async2sync
techmap
opt -fast
setundef -zero

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il

# running in /work/main/tests/proofs/mutants/var/cache/hopea/proofs_try/release_eop.holds/src/
read_slang  --top release_eop --compat vcs --ignore-timing hopea_pkg.sv ram_box.sv sram_pw_table.sv front_fifo.sv pw_check.sv property.sv
prep -top release_eop
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init
async2sync
techmap
opt -fast
setundef -zero

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il

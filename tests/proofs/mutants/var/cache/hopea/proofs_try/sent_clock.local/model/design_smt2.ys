# running in /work/main/tests/proofs/mutants/var/cache/hopea/proofs_try/sent_clock.local/model/
read_rtlil design_prep.il
hierarchy -smtcheck
delete */t:$print
formalff -assume
dffunmap
stat
write_smt2 -wires design_smt2.smt2

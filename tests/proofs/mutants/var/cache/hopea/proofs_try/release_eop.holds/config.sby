[options]
mode prove

[engines]
abc pdr

[script]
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

[files]
../../../../rtl/top/hopea_pkg.sv
../../../../rtl/lib/sram_pw_table.sv
../../../../rtl/top/front_fifo.sv
../../../../rtl/top/pw_check.sv
ram_box.sv
property.sv

include = "signoff/pwe_port.limits.toml"
design = "designs/pwe_port.json"

[files]
synth = "build/flow/pwe_port/1_synth.v"
odb = "build/flow/pwe_port/6_final.odb"
gds = "build/flow/pwe_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwe_port.shift.sdc"]

# port budgets of the partition, set by the top's budgeting
# Every core_clk pin has a flop behind it, so 700 ps of the cycle is left to the top's wires.
# An input changes no sooner than 30 ps after the mean edge, because the top drives each from a
# register or an SRAM, whose clock-to-output alone is longer. The top times the rest of hold.
[[timing.port]]
name = ["cb_*", "enq_*", "cfg_*", "core_rst_n", "deq_*"]
modes = ["func"]
input_ns = [0.03, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["cb_*", "enq_*", "cfg_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.03, 3.0]

# every lane line within 70 ps of its txc edge at the pins
[[timing.port]]
name = ["txd*", "txsoc", "txpar"]
modes = ["func"]
output_ns = [0.070, -0.070]
against = "pin"
both_edges = true

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# memories of the top, which the top's bench around the partition simulates
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "VC_GCRA keeps T and L in bits 13:0 and 29:16, and no other port register has a field in bits 31:30"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_line_reset.stages"]
modes = ["func"]
reason = "rst_n is asynchronous to both clocks and is released into pclk through the two flops of the line reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_line_reset.stages"]
modes = ["shift"]
reason = "scan_mode holds the pclk reset inactive in test, and the synchroniser stages are loaded only through the chain"

# Synthesis merges the top Gray bit with the top bit of its binary count, which then names the crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray", "u_fifo_write.written_count[1]", "u_line.take_gray", "u_line.take_count[1]", "u_line.free_gray",
  "u_line.free_count[1]"]
reason = "Gray write, take and free pointers of the two-cell FIFO, each taken into the other clock by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_line.slot_gray", "u_line.slot_count[15]"]
reason = "the line's cell-slot count crosses to core_clk as a Gray count through a two-flop synchroniser and is decoded after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.stages[1]"]
to = ["u_line_up_sync.meta"]
reason = "the pclk side running flag is the released pclk reset, taken into core_clk by a two-flop synchroniser before it enables grants and FIFO writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_req", "u_line.snap_ack"]
reason = "toggle request and acknowledge of the line counter copy, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.g_entry[*].g_beat[*].stored"]
to = ["u_line.high_word", "u_line.low_word", "u_line.tail"]
gated_by = ["u_line.u_write_sync"]
reason = "a FIFO entry is written in core_clk before the write pointer moves, is read by pclk (into the word pair, or into the tail register at word 8) only after that pointer has crossed, and is not written again until the free pointer returns"

[[crossing]]
scheme = "qualified"
from = ["u_line.start_slot"]
to = ["u_fifo_write.depart_slot"]
gated_by = ["u_fifo_write.u_take_sync"]
reason = "an entry's start slot is written on the pclk edge that moves the take pointer, and core_clk uses it only for the departure that the crossed pointer starts"

[[crossing]]
scheme = "qualified"
from = ["u_line.cells_hold", "u_line.idle_hold"]
to = ["u_regs.cells_sent", "u_regs.idle_sent"]
gated_by = ["u_regs.u_snap_sync"]
reason = "the line counters are held in pclk before the acknowledge toggles, and core_clk copies them only after the acknowledge has crossed"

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
[[timing.port]]
name = ["cb_*", "enq_*", "cfg_*", "core_rst_n", "deq_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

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

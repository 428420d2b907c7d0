include = ["signoff/hopea_pwe.limits.toml", "signoff/hopea_pwe.$partition.toml"]
design = "designs/hopea_pwe.json"
patience = 4

# the partition as a routed block, or by its ports alone before it has views
[vars]
partition = "routed"

[files]
synth = "build/flow/hopea_pwe/1_synth.v"
odb = "build/flow/hopea_pwe/6_final.odb"
gds = "build/flow/hopea_pwe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hopea_pwe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopea_pwe.shift.sdc"]

# memories: own models with a plain write, kit views otherwise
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

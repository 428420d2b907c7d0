include = ["signoff/hopea_pwe.limits.toml", "signoff/hopea_pwe.$partition.toml"]
design = "designs/hopea_pwe.json"
patience = 4

# the partition as a routed block, or by its ports alone before it has views
# top and port name the build folders of the two levels, so that a trial layout can be judged
# with -D top=... -D port=...
[vars]
partition = "routed"
top = "build/flow/hopea_pwe"
port = "build/flow/pwe_port"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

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

# The bridge takes word transfers only, so the byte address is not decoded (another size
# gets an ERROR response), and sequential and non-sequential transfers are taken alike.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word transfers only, and SEQ is handled as NONSEQ"

# The tree stage puts a lockup latch on each scan link whose capture clock comes too late after
# its launch clock (DLLx1, or DHLx1 behind a falling-edge flop).
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches on scan links between clock tree branches, clocked by the launching flop's clock"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn"]
to = ["u_core_reset.stages", "u_hclk_reset.stages"]
modes = ["func"]
reason = "rst_n and ahb_hresetn are asynchronous inputs, asserted at once and released through the two-flop reset synchroniser of core_clk (rst_n) and of hclk (their AND)"

[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_hresetn"]
to = ["u_core_reset.stages", "u_hclk_reset.stages"]
modes = ["shift"]
reason = "scan_mode holds the core_clk and hclk resets inactive in test, and the synchroniser stages are loaded only through the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge", "u_ahb_bridge.core_ready"]
reason = "request and acknowledge of the AHB bridge and the core ready flag, each taken into the other clock by a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.write_h", "u_ahb_bridge.addr_h", "u_ahb_bridge.wdata_h"]
gated_by = ["u_ahb_bridge.u_to_core"]
reason = "the transfer's payload is held in hclk from before the request until the acknowledge returns, and core_clk loads it only after the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.rdata_c", "u_ahb_bridge.error_c"]
gated_by = ["u_ahb_bridge.u_to_hclk"]
reason = "read data and error are written at the end of each access and held in core_clk until the core side takes the next request, and hclk takes them only after the acknowledge has crossed"

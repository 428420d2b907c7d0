# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![hopea_pwe placed](runs/images/hopea_pwe_place.png)

The design is **not signed off**. Both levels are placed at full size, the
partition is routed to GDS and has had one full sign-off run, and the top has a
first clock tree. Routing and sign-off of the top are open (see below).

## Targets and results

Each figure comes from the run record in `runs/` that the row names, and the
record gives its commit. Timing at
placement uses placement parasitics, scan flops, clock gates, 5% OCV and the
specification's uncertainties, at SS (0.63 V, 100 C). SRAM timing rests on the
kit's typical-only views and is an estimate.

| target (specification) | limit | measured | run |
|---|---|---|---|
| bench: core cycles per cell, workload | at most 7.0 | 6.86 | Bench figures |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | Bench figures |
| bench: grant to first FIFO word | at most 10 | 9 | Bench figures |
| partition cells (`PORT_VCS` chosen nearest 25,000) | about 25,000 | 24,697 at synthesis with `PORT_VCS` = 21; 27,880 routed | Partition size and PORT_VCS; First routed pwe_port |
| top cells | about 18,000 | 39,196 placed (before the tree) | Top placement and first clock tree |
| partition core_clk setup, func, SS | 0 ps | -16.7 ps placed (port budget); -40.5 ps routed and extracted, 35 endpoints | First placement of both levels; First routed pwe_port |
| partition pclk setup, func, SS | 0 ps | +90 ps placed | First placement of both levels |
| partition shift mode, SS | 0 ps | +694 ps (core_clk), +760 ps (pclk) placed | First placement of both levels |
| partition hold, FF | 0 ps | -1.3 ps routed (one scan input) | First routed pwe_port |
| top core_clk setup, func, SS | 0 ps (-45 ps goal at placement) | -39.5 ps placed; -205 ps after the first tree (port budgets) | Top placement and first clock tree |
| top pclk and hclk setup, func, SS | 0 ps | pclk6 -5.6 ps (west scan pin), others +57 to +414 ps, hclk +590 ps placed | Top placement and first clock tree |
| top shift mode | 0 ps | met at placement and after the tree, SS and FF | Top placement and first clock tree |
| lane window, each port | 70 ps, both edges, SS and FF | routed partition, with txc now following pclk edge for edge (OpenSTA on the sign-off database): -9.6 ps setup on txd[1] falling and +4.7 ps hold at SS, +32.0 / +34.6 ps at FF; the sign-off run itself, before that change, read -48.5 / -25.6 ps | First routed pwe_port; Lane window constraint |
| core_clk skew / insertion, all levels | 100 / 595 ps | partition 54 / 283 ps; top and partitions together 212 / 610 ps after the first tree | First routed pwe_port; Top placement and first clock tree |
| pclk skew / insertion per port | 80 / 595 ps | 23 / 175 ps (partition, SS) | First routed pwe_port |
| SLVT share | at most 25% | partition 8.3% routed; top 16.4% placed | First routed pwe_port; Top placement and first clock tree |
| utilisation | 58% partition, 54% top | partition 56.4% routed (core sized at 51% of the scanned cells); top 54.4% placed | First routed pwe_port; Top placement and first clock tree |
| channels between partitions | at most 12 um | 10 um | Top placement and first clock tree |
| static IR drop | 0.75% partition, 1.75% top | partition 0.29% (sign-off ir); top not run | First routed pwe_port |
| DRC, LVS | clean | partition clean; top not routed | First routed pwe_port |


## Open items

The sign-off command has run in full on the partition once; its misses are listed
in `signoff/pending` with their figures. CI runs the function checks of both
levels (design, bench, coverage, mutants, goals), which pass, and the early
checks of both levels.

| class | open item |
|---|---|
| setup | partition -40.5 ps after extraction (register read mux), the ECO stage stopped in its incremental global route; top -205 ps after its first tree, all but one path port budgets |
| hold | partition -1.3 ps at FF; top -4.1 ps at FF after the tree (8,428 hold buffers) |
| lane | txd[1] on the falling edge at SS misses by 9.6 ps (its flop-to-XOR net); the sign-off has not run again since txc was redefined |
| skew | the top's tree reaches the east partitions 30 to 112 ps late: 212 ps of skew against 100 |
| slew | 110 partition pins over 320 ps at SS |
| crossings | the partition's check passes (4,151 crossings, nine entries); the top's runs once the top is routed |
| gatesim, rtl | gate-level runs stopped at a unique case in `pw_check` (now a plain case, not run again); 494 partition registers differ from the RTL in the rtl check, not analysed |
| top | not routed: no GDS, DRC, LVS, IR or full sign-off at the top; no flat timing or lane report from extracted parasitics |
| size | the top is about twice the 18,000 cells estimated |
| scan pins | the west-edge scan pins reach the east partitions over 530 um and miss their budgets by up to 40 ps |

RTL freeze has not been declared.


## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `top/` (the top's units and the package), `port/` (the partition), `lib/` (synchronisers, clock gate and SRAM wrappers), `macros/` (simulation models of the SRAM macros) |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, vector generator and the two Murphi models |
| `tests/cases/` | the bench's vectors, generated by `model/gen_cases.py`, and bad inputs for the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | the project's own sign-off scripts (reset four-state run, scan shift, flat timing, lane report, level figures) |
| `signoff/` | sign-off configurations, the locked limits, targets of the own checks, and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |

## Building and testing

The tools are those installed on the project's machines: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, rumur (for `make model`),
and the sign-off command `signoff`, which is the project's sign-off and is
needed for every check below.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off command's function checks on both levels, the partition's flow through placement, the top's synthesis, early sign-off runs of both levels, and the floorplan and scan check |
| `make LEVEL=pwe_port place` | partition from RTL to a placed database in `build/flow/pwe_port/` |
| `make LEVEL=hopea_pwe place` | the top through placement (rebuilds the partition's views first) |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks (hours; outside CI) |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

A stage reruns only when the content of its inputs or settings changes.

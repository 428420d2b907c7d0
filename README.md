# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![hopea_pwe routed](runs/images/hopea_pwe_route.png)

The design is **not signed off**. Both levels have been built from the frozen
RTL to GDS with the scripts of commit 4ca3eb4 (the partition's stages unchanged
since 4369a6d), and the sign-off command has run in full on each. The partition
misses setup by 12.6 ps and one lane line by 12.6 ps. The top's final netlist
fails the gate-level benches, because its tree script hung five buffer SRAMs
on gated clock nets. The script is fixed but the top has not been rebuilt.
Every miss is listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 3fec31d. Line and branch coverage there is 99.1% and
98.7% on the partition and 98.4% and 97.5% on the top (the sign-off command's
coverage check, which CI runs). From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, recorded in `runs/`.

One RTL change has been made since. The AHB bridge's state machine now clears
during reset, because the four-state reset run found it unknown and its X
reached every lane (runs: four-state reset run and the AHB bridge). The
synthesis script also maps arrays to flops word by word, so that the rtl check
pairs registers correctly (runs: rtl check and register names). The layouts
described below predate both changes, and the top's tree script has been
fixed since its run (see Open items).

## Targets and results

Each figure comes from the run record in `runs/` that the row names. Timing
uses scan flops, clock gates, 5% OCV and the specification's uncertainties, at
SS (0.63 V, 100 C) unless stated, on extracted parasitics. Partition figures
come from the sign-off command, top figures from the flow's final report on the
partition's timing views. SRAM timing rests on the kit's typical-only views and
is an estimate.

| target (specification) | limit | partition `pwe_port` | top `hopea_pwe` | run |
|---|---|---|---|---|
| bench: core cycles per cell, workload | at most 7.0 | 6.86 (RTL and final netlist) | 6.86 (RTL and synthesized netlist) | Second routed pwe_port; First routed hopea_pwe |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | 13.50 | Second routed pwe_port |
| bench: grant to first FIFO word | at most 10 | 9 | 9 | Second routed pwe_port |
| cells | about 25,000 / 18,000 | 24,697 synthesized, 29,643 routed | 37,022 synthesized, 55,168 routed | Second routed pwe_port; First routed hopea_pwe |
| setup, func | 0 ps | -12.6 ps on 78 input-budget endpoints; TT +14.5 ps, FF +30.4 ps | -47.9 ps (`scan_out[16]`), -44.9 ps (`u_cell_cut`), TNS -2.2 ns; FF +33.7 ps | Second routed pwe_port; First routed hopea_pwe |
| hold | 0 ps | +1.9 ps (FF) | +4.3 ps (SS), -9.2 ps (FF) | Second routed pwe_port; First routed hopea_pwe |
| shift mode | 0 ps | setup +86.7 ps, hold +1.9 ps | setup +677 ps (SS), hold +16.7 ps (SS) | Second routed pwe_port; First routed hopea_pwe |
| lane window, each port | 70 ps, both edges, SS and FF | -12.6 ps on txd[1] falling at SS (sign-off); met at TT and FF and for hold | flat lane report across both levels: worst offset 33.6 ps at SS and 9.4 ps at FF on 8 lanes, no miss (it reads the partition's -12.6 ps sign-off miss differently, not yet analysed) | Second routed pwe_port; First routed hopea_pwe |
| core_clk skew / insertion | 100 / 595 ps over all levels | 54 / 280 ps inside the partition | flat timing over the 46,840 registers of both levels: 282.3 / 613.3 ps at SS, 180.5 / 415.4 ps at FF | Second routed pwe_port; First routed hopea_pwe |
| pclk skew / insertion per port | 80 / 595 ps | 25 / 180 ps | flat timing at SS: 25.2 / 183 ps on every port | Second routed pwe_port; First routed hopea_pwe |
| SLVT share | at most 25% | 8.7% | 7.6% | Second routed pwe_port; First routed hopea_pwe |
| utilisation | 58% partition, 54% top | 58.4% | 55.3% | Second routed pwe_port; First routed hopea_pwe |
| channels between partitions | at most 12 um | | 10 um | First routed hopea_pwe |
| scan chains | shift through every chain | | 18 chains, 49,628 flops, pass | First routed hopea_pwe |
| static IR drop | 0.75% partition, 1.75% top | 0.30% | not run (needs the workload on the final netlist) | Second routed pwe_port |
| DRC, LVS | clean | clean | DRC clean; LVS one short | Second routed pwe_port; First routed hopea_pwe |
| power, workload at TT | | 5.0 mW | not run | Second routed pwe_port |

## Open items

Every miss of a sign-off run stands in `signoff/pending` with its figure.
CI runs the function checks of both levels (design, bench, coverage,
mutants, goals) and the early checks of both levels, which pass.

| class | open item |
|---|---|
| function | the top's final netlist fails every gate-level bench run: five buffer SRAMs hang on clock nets below unrelated clock gates. The tree script now offers only ungated nets, and the top must be rebuilt. Power and IR of the top wait for this |
| setup | partition -12.6 ps on the cb_data input paths (hold buffers for the 0 ps minimum budget, and a capture clock 39 ps ahead of the mean arrival); top -47.9 ps on the eastern partitions' scan outputs, which cross 530 um to the west-edge scan pins, and -44.9 ps in `u_cell_cut` |
| hold | top -9.2 ps at FF on `u_egress` cell-buffer flags |
| lane | txd[1] on the falling edge at SS misses by 12.6 ps (placement skew inside the lane fence) |
| skew | the top's own register tree spreads over 160 to 190 ps, so flat timing reads 282.3 ps of skew and 613.3 ps of insertion over both levels against 100 and 595. One port register misses its 44.5 ps port skew by 51 ps, and 25 clock pins break the 60 ps clock slew limit at TT |
| routing | the top's detailed route stops after five passes with two markers, one of which is the LVS short. The top's ECO stage repairs no timing, slew or hold yet (31 slew pins at SS) |
| lane ports | the top's 152 lane ports have no top buffer, because the lane nets are kept untouched |
| flat timing | the own flat timing check's setup and hold figures (core_clk +734.9 / -366.7 ps) disagree with each level's own timing and have not been analysed |
| rtl | the rtl check's differing registers are names that synthesis gave to packed array rows and merged pairs (all 6,285 partition points prove equal when paired by content). The synthesis script now keeps the names; the layouts predate it |
| reset | the four-state reset run failed on the frozen RTL (AHB bridge without reset, every lane unknown from 475 ns) and passes with the fix, which the layouts do not contain yet. The shaper's backlog flops may stay unknown in a netlist run that sets T |
| utilisation | partition 58.4% against 58%, top 55.3% against 54% |
| size | the top holds three times the 18,000 cells estimated |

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

# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![pwe_port routed](runs/images/pwe_port_route3.png)

The design is **not signed off**. The partition is: it has been rebuilt from
the frozen RTL to GDS with the scripts of commit 25c3d5b and passes the
sign-off command in full (SIGNOFF PASS, 26 checks, again at commit ccf559b on
the same layout). Its pclk skew of 105 ps is over the specification's 80 ps,
which the project measures itself.

The top's layout of record is the third build after its second ECO (ECO
scripts of c13b0ab, final stage of 11bfd24, on the signed-off partition): it
is routed without a marker, has a GDS, and its full sign-off at 11bfd24 ended
SIGNOFF FAIL with 24 checks passed. DRC, LVS, routing, the gate-level benches,
equivalence, power and the electrical checks pass. Setup misses by 11.7 ps at
SS on 37 ingress pin flops, hold by 10.6 ps at FF on 12 endpoints, 68 clock
pins are over 60 ps at TT, the rtl check finds the eight partition reset
copies merged into one flop and `u_buf_mgr.write_fields` different, and the
supply pins of the ECO's 18 skew buffers are on no net, so the IR check could
not run; with those pins tied on the same ECO database it reads 1.880% of VDD
against 1.75% (runs: third top build, second ECO). Every miss is listed below and
in `signoff/pending`.

The scripts at the head of the repository differ from that layout's in three
places, none of them yet signed off on a whole top: the final stage clears
do-not-touch before its supply ties (its grid check passes on the same ECO
database), the top's synthesis splits plain registers into one-bit cells so
that the reset copies stay apart, and the top's grid has M5 straps twice as
dense against the IR drop (1.881% on the first ECO's layout). A fourth top
build with them has been placed and its tree built; its route had not ended
when this text was committed.

## RTL freeze

The RTL is frozen at commit 3fec31d. Line and branch coverage there is 99.1% and
98.7% on the partition and 98.4% and 97.5% on the top (the sign-off command's
coverage check, which CI runs). From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, recorded in `runs/`.

One RTL change has been made since. The AHB bridge's state machine now clears
during reset, because the four-state reset run found it unknown and its X
reached every lane (runs: four-state reset run and the AHB bridge). Synthesis
maps arrays to flops word by word, and the top's synthesis keeps the
per-partition register copies and the state encodings as written, so that the
rtl check pairs every register. Both changes are in the synthesis scripts, not
the RTL. The keep attribute alone did not hold the eight partition reset
copies, which the third build's synthesis merged into one flop; the top's
synthesis now splits plain registers into one-bit cells first (runs: third
top build).

## Targets and results

Each figure comes from the run record in `runs/` that the row names. Timing
uses scan flops, clock gates, 5% OCV and the specification's uncertainties, at
SS (0.63 V, 100 C) unless stated. Partition figures come from the sign-off
command on the routed layout. Top figures come from the sign-off command and
the own checks on the third build after its second ECO (runs: Third top
build, second ECO), with the signed-off partition, unless the row says
otherwise. SRAM timing rests on the kit's typical-only views and is an
estimate.

| target (specification) | limit | partition `pwe_port` | top `hopea_pwe` | run |
|---|---|---|---|---|
| bench: core cycles per cell, workload | at most 7.0 | 6.86 (RTL and final netlist) | 6.86; the final netlist's benches pass (16 of 16) | Third routed pwe_port; Third top build, second ECO |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | 13.50 | Third routed pwe_port; Third top build, second ECO |
| bench: grant to first FIFO word | at most 10 | 9 | 9 | Third routed pwe_port; Third top build, second ECO |
| cells | about 25,000 / 18,000 | 24,742 synthesized, 29,609 routed | 41,565 synthesized, 60,394 final | Third routed pwe_port; Third top build, second ECO |
| setup, func | 0 ps | +3.5 ps; FF +101.4 ps | -11.7 ps on 37 ingress pin flops (`pkt_data` to `u_ingress.pin_beat`), TNS -0.18 ns; FF +36.4 ps | Third routed pwe_port; Third top build, second ECO |
| hold | 0 ps | +3.5 ps (FF), +20.6 ps (SS) | -10.6 ps at FF on 12 endpoints (`u_cell_cut.cc_data[380]` scan input, ingress pin flops); +9.1 ps at SS | Third routed pwe_port; Third top build, second ECO |
| shift mode | 0 ps | setup +64.8 ps, hold +3.5 ps | setup met, hold -10.6 ps at FF (the same endpoints) | Third routed pwe_port; Third top build, second ECO |
| lane window, each port | 70 ps, both edges, SS and FF | +1.5 ps on txd[8] falling at SS, +2.6 ps hold; FF +34.1 ps | with the partition, extracted: 71.0 ps on txd0[8] falling at SS (10 line edges over 70 ps); FF 37.5 ps | Third routed pwe_port; Third top build, second ECO |
| core_clk skew / insertion | 100 / 595 ps over all levels | 39 / 272 ps inside the partition | flat, with the partition: 223.0 / 619.9 ps at SS, counting the SRAM clock pins that the tree hangs early; 173.8 / 467.6 ps at FF | Third routed pwe_port; Third top build, second ECO |
| pclk skew / insertion per port | 80 / 595 ps | 105 / 250 ps inside the partition (39 / 196 ps before the ECO's clock-wire buffers) | flat: 104.1 to 104.3 / 252.3 to 253.0 ps at SS on every port; 58.9 / 144.6 ps at FF | Third routed pwe_port; Third top build, second ECO |
| clock slew | 60 ps at TT | pass | 68 of 10,019 clock pins over, worst 112.3 ps | Third routed pwe_port; Third top build, second ECO |
| SLVT share | at most 25% | 7.9% | 15.2% | Third routed pwe_port; Third top build, second ECO |
| utilisation | 58% partition, 54% top | 57.1% | 53.3% | Third routed pwe_port; Third top build, second ECO |
| channels between partitions | at most 12 um | | 10 um | Third top build, second ECO |
| scan chains | shift through every chain | | 18 chains, 50,335 flops, pass (final netlists of both levels) | Third top build, second ECO |
| static IR drop | 0.75% partition, 1.75% top | 0.25% | 1.880%, with the supply ties of 383646b on the same ECO database (the layout of record has 18 cells without them, so its IR check could not run); 1.881% on the first ECO's layout | Third routed pwe_port; Third top build, second ECO |
| DRC, LVS | clean | clean | clean (sign-off DRC and LVS; the router left no marker) | Third routed pwe_port; Third top build, second ECO |
| power, workload | | 5.05 mW at TT | 152.0 mW, with 5.05 mW for each partition; the SRAMs count only what their views state | Third routed pwe_port; Third top build, second ECO |

The die is 625.3 x 258.1 um (159,490 um2 core), with the eight partitions of
66.6 x 116.4 um each in one row along its south edge, 10 um apart.

## Open items

Every miss of a sign-off run stands in `signoff/pending` with its figure.
CI runs the function checks of both levels (design, bench, coverage,
mutants, goals) and the early checks of both levels, which pass.

| class | open item |
|---|---|
| setup | top: -11.7 ps at SS on 37 ingress pin flops. Their input arrives 578 ps after the mean clock arrival (the input budget) and passes ten hold buffers to a flop whose clock comes 52 ps before that mean at SS and 67 ps after it at FF, so hold at FF and setup at SS ask for opposite changes. The cfg read path (`prt_ack` to `u_cfg_bus.host_rdata`, -68.8 ps after the first ECO) meets since the ECO's useful skew delays the clocks of six `host_rdata` flops |
| hold | top: -10.6 ps at FF on 12 endpoints in both modes (the scan input of `u_cell_cut.cc_data[380]` and the ingress pin flops) |
| skew, insertion | top, flat with the partition: core_clk skew 223.0 ps and insertion 619.9 ps at SS against 100 and 595 ps, counting the SRAM clock pins; pclk skew 104 ps at SS on every port against 80 ps, which is the partition's own 105 ps (its ECO buffers clock wires over 50 um and delays the sinks behind them without balancing them). Why the ingress pin flops' leaf moves against the mean from SS to FF was not analysed |
| clock slew | top: 68 clock pins over 60 ps at TT on 12 leaf nets, 8 of them leaves of clock gate trees with 26 to 31 sinks whose drivers put out 35 ps; clusters of 20 in place of 30 made the tree stage's estimate worse (233 pins over 60 ps at SS against 139), so the cause lies elsewhere and was not found |
| lane | top with the partition: 71.0 ps on txd0[8] falling at SS against 70 ps (10 line edges within 1.0 ps of the window's edge); the partition alone passes with 1.5 ps to spare |
| IR | top: 1.880% against 1.75% at one register tree buffer, on a single M1 rail between via stacks 5.4 um apart (the same spot on both ECO layouts; the average drop is 0.13 mV). On the layout of record the check could not run, since the 18 skew buffers' supply pins are on no net; the final stage of 383646b ties them (grid check passes, IR read on that finish). The fourth build's grid halves the distance between via stacks |
| rtl | top: `u_buf_mgr.write_fields` differs from the RTL (cause not analysed; the gate-level benches and the equivalence with the synthesized netlist pass), and the reset inputs of seven partitions have no partner (one `port_rst_n` flop for eight; the top's synthesis now keeps eight, which the fourth build's placed netlist passes) |
| fourth build | the head's scripts (one-bit register split, denser M5 straps, the final stage's supply ties) run as a fourth top build; placed and with its tree built from the same scripts, its route and sign-off had not ended when this text was committed. Its tree stage reads 139 clock pins over 60 ps at SS and insertion 629.0 ps (94 and 625.1 ps in the third build); its global route cleared overflow after 12 extra iterations (9 in the third build) with 5% less M5 capacity for the denser straps |
| size | the top holds over twice the 18,000 cells estimated (41,565 synthesized) |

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

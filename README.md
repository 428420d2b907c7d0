# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![hopea_pwe routed, fifth build](runs/images/hopea_pwe_final5.png)

The design is **not signed off**. The partition is: its fourth layout, built
with the scripts of commit 9dd0bb2, passes the sign-off command in full
(SIGNOFF PASS, 27 checks, run record "Fourth routed pwe_port"), and a rebuild
from an empty build folder at 767d1f5 gave the same layout, figures and
verdict (run record "Seventh top build"). The top's layout of record is the
fifth build (pictured: tree, ECO and final stage of the scripts of aea6836, on
the fourth partition), whose full sign-off at 49d1561 ended SIGNOFF FAIL with
21 checks passed. It fails setup by 23.9 ps at SS on the packet stream pin
flops, port-register skew (7 of 87 registers up to 51 ps early), clock slew at
TT (214 register clock pins over 60 ps), one data slew, one route marker and
the die-area goal (161,562 against 161,400 um2); its DRC, LVS, IR drop
(0.79%), hold and crossings pass (run record "Fifth top build", section
"Sign-off"). The seventh top build, from an empty build folder with the frozen
outline (161,394 um2), gate clones, tree-stage leaf splits and a second
pin-flop pass, was routed in detail (196 markers after six passes); its ECO
repair reached +20.0 ps setup at SS and +10.0 ps hold at FF, and its ECO
route was stopped in its second session for the eighth build, so it has no
final stage and no sign-off (run record "Seventh top build"). Its routed tree
showed every SRAM's clock wire hung on an upper tree net. The eighth build
(6296d05) drives each SRAM's wire from a buffer beside its feed's driver; its
global route met setup (+6.8 ps) and missed hold by 0.9 ps, where the
seventh build's missed by 49.2 and 26.2 ps; its detailed route left 21
markers after 1 h 37 min, and on the route's parasitics it missed setup by
13.8 ps at SS and hold by 19.3 ps at FF, which its ECO repair brought to
+4.1 and -5.8 ps. Its ECO route stopped three times on pins without
access points and was in its fourth session at the time of this text, so it
has no final stage and no sign-off (run record "Eighth top build").

## RTL freeze

The RTL is frozen at commit 3fec31d. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, recorded in `runs/`.
Two changes have been made:

- the AHB bridge's state machine clears during reset, because the four-state
  reset run found its X reaching every lane (run record "Four-state reset run
  and the AHB bridge");
- each partition's register-bus answer passes a second register on its way to
  `cfg_bus`, because the path from beside a partition to `host_rdata` missed
  setup by 71.4 ps at SS across the die (commit d27e10b, run record
  "Configuration read stage"). Port accesses take one core cycle more and the
  minimum `ahb_hresetn` pulse is 32 ns. The change was reviewed against the
  requirements and the specification alone (`doc/design_review.rst`, R19 to
  R21).

## Targets and results

Timing uses scan flops, clock gates, 5% OCV and the specification's
uncertainties, at SS (0.63 V, 100 C) unless stated. Partition figures come
from the sign-off command on the fourth routed partition at 9dd0bb2. Top
figures come from the fifth build with that partition: its sign-off and own
checks at 49d1561 (run record "Fifth top build"), unless the row names another
run. SRAM timing rests on the kit's typical-only views and is an estimate.

| target (specification) | limit | partition `pwe_port` (9dd0bb2) | top `hopea_pwe` | run |
|---|---|---|---|---|
| bench: core cycles per cell, workload | at most 7.0 | 6.86 | 6.86 | Configuration read stage |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | 13.50 | Configuration read stage |
| bench: grant to first FIFO word | at most 10 | 9 | 9 | Configuration read stage |
| cells | about 25,000 / 42,000 | 24,742 synthesized, 28,932 routed | 41,853 synthesized; 59,204 placed in the final layout | Fourth routed pwe_port; Fifth top build |
| die area | 7,760 / 161,400 um2 | 7,754 um2 | 161,562 um2 (misses; the frozen outline of d7a50b3 gives 161,394 um2 at the floorplan) | Fourth routed pwe_port; Fifth top build |
| setup, func | 0 ps | +1.7 ps; FF +38.9 ps | -23.9 ps on 50 endpoints (packet stream pin flops); TT +36.9 ps, FF +39.5 ps | Fourth routed pwe_port; Fifth top build |
| hold | 0 ps | +6.9 ps (FF), +20.2 ps (SS) | +5.1 ps (FF), +17.4 ps (SS) | Fourth routed pwe_port; Fifth top build |
| shift mode | 0 ps | setup +61.1 ps, hold +6.9 ps | setup +568.2 ps, hold +5.1 ps at FF | Fourth routed pwe_port; Fifth top build |
| lane window, each port | 70 ps, both edges, SS and FF | +25.8 ps at SS, +31.3 ps hold | flat with the fourth partition: worst 46.8 ps at SS and 32.3 ps at FF, 23.2 ps of margin | Fourth routed pwe_port; Fifth top build |
| core_clk skew / insertion | 100 / 595 ps over all levels | 34.9 / 192.4 ps inside | flat, registers and clock gates of both levels: 308.9 / 670.6 ps at SS, 232.1 ps skew at FF | Fifth top build |
| levels' mean at SS and FF | within 20 ps | | -5.8 / -2.6 ps at global route, +5.9 / +7.5 ps at the tree stage | Fifth top build |
| packet pin flops from the mean | within 30 ps | | -34.1 to -15.1 ps (SS) at global route; routed: -36.8 to +35.6 ps (SS), -27.1 to +26.8 ps (FF); sign-off's port-register skew: 51.0 ps against 44.5 ps, on 7 of 87 registers | Fifth top build |
| pclk skew / insertion per port | 80 / 595 ps | 18.0 / 106.1 ps | flat with the fourth partition: 18.0 / 108.4 ps at SS | Fourth routed pwe_port; Fifth top build |
| clock slew | three tree-stage attempts (clusters of 20; buffers on the root chain, the trunk and long tree nets; shorter moves) missed; 214 register clock pins over 60 ps at TT on the fifth build; the seventh build splits leaves at the tree stage (54 pins over 45 ps on 12 nets) and in the ECO; the eighth build takes the SRAM wires off the upper tree nets, and its global route's worst clock slew fell from 253.0 to 179.1 ps at SS, with 72 clock pins over 80 ps on 14 nets (the register root, the last trunk buffer, a repair buffer's net north of the eastern partitions and upper nets of the registers' tree) (Eighth top build) |
| SLVT share | at most 25% | 11.1% | 12.2% | Fourth routed pwe_port; Fifth top build |
| utilisation | 58% partition, 54% top | 56.7% | 53.5% (own count; 53.9% by the sign-off's) | Fourth routed pwe_port; Fifth top build |
| channels between partitions | at most 12 um | | 10 um | Fifth top build |
| scan chains | shift through every chain | | 18 chains, 50,595 flops through 2,577 lockup latches, pass | Fifth top build |
| static IR drop | 0.75% partition, 1.75% top | 0.28% | 0.79% (5.5 mV) | Fourth routed pwe_port; Fifth top build |
| DRC, LVS | clean | clean | clean; the routing check finds one marker (metal spacing on M3) | Fourth routed pwe_port; Fifth top build |
| power, workload | | 5.43 mW at TT | 156.9 mW | Fourth routed pwe_port; Fifth top build |

The fifth build's die is 625.3 x 258.4 um; the frozen outline of d7a50b3 is
625.3 x 258.1 um. The eight partitions of 66.6 x 116.4 um stand in one row
along its south edge, 10 um apart.

## Closed and open

Closed, each by the run named:

- the partition's core_clk tree is SLVT like the top's, and its insertion fell
  from 272 to 192.4 ps at SS (Fourth routed pwe_port);
- pclk: the line registers stand in a band beside the lane, the ECO buffers no
  clock wire, and pclk skew inside the partition is 18.0 ps (Fourth routed
  pwe_port);
- the lane cells take SLVT twins in one fixed pattern over their pins, and the
  partition's lane window has 25.8 ps to spare (Fourth routed pwe_port);
- the configuration read return has a register stage, and the ECO has no
  useful-skew step (Configuration read stage);
- the rtl check's `write_fields` miss was dead flops that synthesis kept and
  scan then chained; synthesis now drops them, and on the fifth build's final
  layout the rtl check passes every register and the partitions' reset inputs
  (Fifth top build);
- static IR drop at the top: 0.79% on the denser M5 straps (Fifth top build);
- hold at the top: +5.1 ps at FF in both modes, with the lockup latches on the
  scan links (Fifth top build);
- the lane window at the top, flat with the fourth partition: 23.2 ps of margin
  at SS on every port, and the data sheet generated from that table (Fifth top
  build);
- the own flat check judges shift mode on every register and counts its port
  budgets from the sign-off's register, so its func figures equal the
  sign-off's; skew now covers registers and clock gates of both levels and
  judges the SRAM clock pins apart (Flat timing in shift mode and against sign-off);
- the lane's multicycle and false-path lines rest on named bench assertions,
  each seen to fail on a wrong lane (Lane exceptions and their assertions);
- the grid check's supply pins of do-not-touch cells (383646b);
- the reset tests of the requirements' verification paragraph (each reset
  alone in mid-traffic, an access in the first cycle after each, minimum-length
  resets alone and together from random states and in each cycle of the FIFO
  and AHB crossings) and the outcome of every place where requests meet, in the
  interface document, each with its test (Reset tests and requests that meet);
- the partition's timing views against flat timing, one path of each class:
  the views are optimistic by up to 47.9 ps at the partition pins, so the flat
  check is the one that judges them (Partition timing views against flat
  timing).

Open (every miss of a sign-off run also stands in `signoff/pending`):

| class | open item |
|---|---|
| top sign-off | the fifth build fails setup (-23.9 ps at SS), port-register skew, clock slew at TT, one data slew, one route marker and the die-area goal (Fifth top build, section Sign-off); the seventh build (frozen outline) was routed and its ECO repaired, but its ECO route was stopped for the eighth build (Seventh top build); the eighth build is routed (21 markers, left to the ECO) and its ECO repair reached +4.1 ps setup at SS and -5.8 ps hold at FF (the packet stream pin flops), and its ECO route, stopped three times on pins without access points (DRT-1231, each a scan flop beside a macro edge), was in its fourth session at the time of this text, so it has no final stage and no sign-off (Eighth top build) |
| packet stream pins | the ECO now picks the budget's reference register on the route's parasitics (5323939); the eighth build's pin flops lie 28.1 to 6.8 ps ahead of the mean at SS at its tree stage and 38.1 to 9.9 ps ahead at global route (seventh: 43.8 to 28.6 ps), outside the 30 ps window at the early end, since the register tree reads about 40 ps later there than on the tree stage's estimate (Eighth top build) |
| core_clk skew, insertion | flat over registers and clock gates of both levels: 308.9 / 670.6 ps at SS on the fifth build; on the seventh build's tree stage (top alone, placement estimate) the gates, clones included, lie 83.0 to 13.5 ps ahead of the register flops' mean (497.2 ps), where the fifth build's lay up to 165 ps ahead, the flops spread from 462.9 to 590.6 ps and the lockup latches from 377.3 to 635.9 ps; the latches count at their falling edge, which on one leaf arrives 49 ps after the rising edge; 15 of 16 SRAM clock pins outside their window on the fifth build; the eighth build's tree stage: flops of both levels 127.1 ps skew, 583.6 ps insertion, and 1 of 14 SRAMs outside its window (6 on the seventh build's tree stage); routed, before the ECO, the top registers (gates and latches included) span 355.5 to 593.9 ps at SS; attempts at the spread: gate clones and leaf splits (seventh build), the obstruction-aware builder (twice), a slew split of the builder's nets and the balance steps on global-route parasitics, of which each that improved the tree stage's estimate lost it at global route; the late end is already in the tree builder's result, on strings of leaf buffers along the thin channels (Eighth top build) |
| clock slew | three tree-stage attempts (clusters of 20; buffers on the root chain, the trunk and long tree nets; shorter moves) missed; 214 register clock pins over 60 ps at TT on the fifth build; the seventh build splits leaves at the tree stage (54 pins over 45 ps on 12 nets) and in the ECO; its global route still shows 70 clock pins over 80 ps at SS, mostly on tree nets above the leaves, and register flops behind leaf buffers that the tree builder placed across an SRAM from them |
| hold buffers | fifth build: 4,616 at the tree stage, 77 at global route and 1,532 in the ECO, with 2,577 lockup latches; seventh build: 3,544 at the tree stage and 1,567 at global route, with 2,131 lockup latches; eighth build: 3,954 at the tree stage and 918 at global route, with 2,186 lockup latches |
| tests | mutants top 11 and 22 and partition 16 survive (Mutation survivors); the new reset tests ran gate-level only in the top's gatesim, with the partitions as RTL, and the FIFO reset sweep steps one port only (Reset tests and requests that meet) |
| hand-off | `make handoff` exists and the lane data sheet comes from the fifth build's lane report; the views read up to 35.7 ps better than flat timing at the partition's inputs on the fifth build (Partition timing views against flat timing), and release 1.0 is not made |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `top/` (the top's units and the package), `port/` (the partition), `lib/` (synchronisers, clock gate and SRAM wrappers), `macros/` (simulation models of the SRAM macros) |
| `tb/` | the self-checking top-level testbench and the lane monitor |
| `model/` | Python reference model, vector generator and the two Murphi models |
| `tests/cases/` | the bench's vectors, generated by `model/gen_cases.py`, and bad inputs for the own checks |
| `tests/proofs/` | the SBY proofs behind the mutation survivors, each with a control that must fail |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | the project's own sign-off scripts (reset four-state run, scan shift, flat timing, lane report, level figures) |
| `scripts/` | stage stamps, floorplan check, hand-off and lane data sheet |
| `signoff/` | sign-off configurations, the locked limits, targets of the own checks, and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, integration notes, lane data sheet, design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |

## Building and testing

The tools are those installed on the project's machines: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, rumur (for
`make model`), and the sign-off command `signoff`, which is the project's
sign-off and is needed for every check below.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off command's function checks on both levels, the partition's flow through placement, the top's synthesis, early sign-off runs of both levels, the floorplan and scan check, the own checks' self-tests and the mutation proofs |
| `make LEVEL=pwe_port place` | partition from RTL to a placed database in `build/flow/pwe_port/` |
| `make LEVEL=hopea_pwe place` | the top through placement (rebuilds the partition's views first) |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks (hours; outside CI) |
| `make handoff` | the hand-off views from what `make signoff` leaves, into `build/handoff/` |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

A stage reruns only when the content of its inputs or settings changes. The
function checks in CI leave out the goals, since the die area goal needs a
layout; the whole sign-off judges them.

# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![hopea_pwe routed, third build after its second ECO](runs/images/hopea_pwe_final3.png)

The design is **not signed off**. The partition is: its fourth layout, built
with the scripts of commit 9dd0bb2, passes the sign-off command in full
(SIGNOFF PASS, 27 checks, run record "Fourth routed pwe_port"). The top's
layout of record is still the third build after its second ECO (pictured),
whose sign-off at 11bfd24 ended SIGNOFF FAIL with 24 checks passed, on the
previous partition. A fifth top build with the head's scripts and the new
partition has been placed, its tree built three times and globally routed
(9dd0bb2, 9df107e, aea6836), and the third tree detailed-routed at aea6836.
Its final layout, by the flow's own report, meets hold (+5.1 ps at FF) and
misses setup by 23.9 ps at SS on the packet stream pin flops, with 11 route
markers left. Its sign-off run was started at fa60860 and had not ended when
these figures were written (run record "Fifth top build"). `make signoff` from a clean
checkout has not been run end to end.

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
figures come from the third build after its second ECO, with the previous
partition (sign-off and own checks at 11bfd24), unless the row names the fifth
build. SRAM timing rests on the kit's typical-only views and is an estimate.

| target (specification) | limit | partition `pwe_port` (9dd0bb2) | top `hopea_pwe` | run |
|---|---|---|---|---|
| bench: core cycles per cell, workload | at most 7.0 | 6.86 | 6.86 | Configuration read stage |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | 13.50 | Configuration read stage |
| bench: grant to first FIFO word | at most 10 | 9 | 9 | Configuration read stage |
| cells | about 25,000 / 42,000 | 24,742 synthesized, 28,932 routed | 41,875 synthesized (fifth build); 60,394 final (third build) | Fourth routed pwe_port; Fifth top build; Third top build, second ECO |
| die area | 7,760 / 161,400 um2 | 7,754 um2 | 161,394 um2 | Fourth routed pwe_port; Third top build, second ECO |
| setup, func | 0 ps | +1.7 ps; FF +38.9 ps | -11.7 ps on 37 ingress pin flops; fifth build at aea6836, final parasitics (flow report): -23.9 ps on the packet stream pin flops | Fourth routed pwe_port; Third top build, second ECO |
| hold | 0 ps | +6.9 ps (FF), +20.2 ps (SS) | -10.6 ps at FF on 12 endpoints; fifth build at aea6836, final parasitics (flow report): +5.1 ps at FF | Fourth routed pwe_port; Third top build, second ECO |
| shift mode | 0 ps | setup +61.1 ps, hold +6.9 ps | hold -10.6 ps at FF | Fourth routed pwe_port; Third top build, second ECO |
| lane window, each port | 70 ps, both edges, SS and FF | +25.8 ps at SS, +31.3 ps hold | flat with the previous partition: 71.0 ps on txd0[8] at SS | Fourth routed pwe_port; Third top build, second ECO |
| core_clk skew / insertion | 100 / 595 ps over all levels | 34.9 / 192.4 ps inside | flat, registers and clock gates of both levels: 243.1 / 619.9 ps at SS (third build); fifth build's tree stage at 9df107e: 125.2 / 610.1 ps over registers | Flat timing in shift mode and against sign-off; Fifth top build |
| levels' mean at SS and FF | within 20 ps | | fifth build at aea6836: -5.8 / -2.6 ps at global route, +5.9 / +7.5 ps at the tree stage | Fifth top build |
| packet pin flops from the mean | within 30 ps | | fifth build at aea6836: -34.1 to -15.1 ps (SS), -24.2 to -5.3 ps (FF) at global route | Fifth top build |
| pclk skew / insertion per port | 80 / 595 ps | 18.0 / 106.1 ps | flat with the previous partition: 104.3 / 253.0 ps | Fourth routed pwe_port; Flat timing in shift mode and against sign-off |
| clock slew | three attempts (clusters of 20; buffers on the root chain, the trunk and long tree nets; shorter moves) left 205 clock pins over 80 ps at SS at the third global route, on the builder's upper branches, leaves behind clock gates and two SRAM feed nets |
| SLVT share | at most 25% | 11.1% | 15.2% | Fourth routed pwe_port; Third top build, second ECO |
| utilisation | 58% partition, 54% top | 56.7% | 53.3% (third build); 53.3% after the fifth build's second tree stage | Fourth routed pwe_port; Fifth top build |
| channels between partitions | at most 12 um | | 10 um | Third top build, second ECO |
| scan chains | shift through every chain | | 18 chains, 50,335 flops, pass (third build); fifth build: 18 chains, 50,595 flops through 2,577 lockup latches, pass | Third top build, second ECO; Fifth top build |
| static IR drop | 0.75% partition, 1.75% top | 0.28% | 1.880% (supply ties of 383646b on the same ECO database) | Fourth routed pwe_port; Third top build, second ECO |
| DRC, LVS | clean | clean | clean | Fourth routed pwe_port; Third top build, second ECO |
| power, workload | | 5.43 mW at TT | 152.0 mW with the previous partition | Fourth routed pwe_port; Third top build, second ECO |

The die is 625.3 x 258.1 um, with the eight partitions of 66.6 x 116.4 um in
one row along its south edge, 10 um apart.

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
  (Fifth top build, partial sign-off);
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
| top sign-off | the fifth build's sign-off had not ended at this commit; by the flow's report its final layout misses setup by 23.9 ps at SS on the packet stream pin flops and keeps 11 route markers; the layout of record (third build) fails setup (-11.7 ps), hold (-10.6 ps), clock slew and rtl, and its IR check could not run |
| levels' balance | met on the fifth build's second and third trees (within 7.5 ps at SS and FF); the packet pin flops sit from 34.1 to 15.1 ps ahead of the mean at SS at global route, 4.1 ps over the 30 ps window, and with five hold buffers each on the inputs (the ECO's hold repair stopped at -9.0 ps at FF) they miss setup by 23.9 ps at SS on the final layout, because their clock and the budget's reference register part at the register root and the derates count on about 250 ps of each |
| core_clk skew, insertion | the top's register tree spreads over 125 ps at SS and its insertion is 610.1 ps at the tree stage (second tree); the clock gates hang ahead of their registers, which the new definition counts; no flat figure on a routed fifth build |
| clock slew | three attempts (clusters of 20; buffers on the root chain, the trunk and long tree nets; shorter moves) left 210 clock pins over 80 ps at SS at the second global route, on the builder's upper branches, leaves behind clock gates and two SRAM feed nets |
| hold buffers | fifth build at aea6836: 4,616 at the tree stage, 77 at global route and 1,532 in the ECO, with 2,577 lockup latches on the scan links; most are on functional paths between top registers |
| lane, flat | not measured with the new partition |
| IR | not measured on a top with the denser M5 straps |
| tests | mutants top 11 and 22 and partition 16 survive (Mutation survivors); the new reset tests have not run on a gate-level netlist, and the FIFO reset sweep steps one port only (Reset tests and requests that meet) |
| hand-off | `make handoff` and the lane data sheet generator exist; the Liberty-against-flat comparison ran on the third build only (Partition timing views against flat timing), and release 1.0 is not made |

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

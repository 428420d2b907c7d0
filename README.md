# Hopea-PWE

Hopea-PWE is the ATM-over-pseudowire cell reassembly engine of a multiservice
backhaul chip. It takes N-to-one pseudowire packets from one 64-bit stream,
checks each pseudowire's sequence numbers against an eight-packet reorder
window, cuts the payloads into cells, queues them per VC in a shared 512-cell
buffer, and sends them on eight framer lanes, each shaped per VC by GCRA and
driven as a 16-bit DDR lane of 54-octet cells. It is built in ASAP7 at
1.125 GHz as a top, `hopea_pwe`, which holds the 14 SRAMs, and a partition,
`pwe_port`, hardened once and placed eight times.

![pwe_port routed, ninth start](runs/images/pwe_port_route9.png)

The design is **not signed off**. The partition has a signed-off layout of the
current RTL, and the top has none.

The partition's ninth start is the RTL of 6cedec3, built from an empty build
folder with the scripts of that commit at 12 threads. It meets setup
(+12.5 ps at SS) and hold (+6.8 ps at FF) in its frozen outline of 7,754 um2,
routes to 0 markers and passes the sign-off command at b0363b9
(SIGNOFF PASS, 28 checks), the floorplan check of its placement and the level
figures (run record "Partition in its frozen outline", section Ninth start).

The top's last finished layout is the ninth build, of the RTL of 4bf748c. It
passed the sign-off command at 4bf748c beside the partition's fourth layout,
with setup +5.0 ps at SS, hold +3.3 ps at FF and static IR drop 0.90% (run
record "Ninth top build"). It lacks every RTL change after 4bf748c in the
list below (the dequeue loop, the range of `VC_GCRA`, `SLOT_COUNT` in reset,
the bridge's resets and the T = 0 pause). On that layout the own flat check
fails core_clk skew and insertion (281.7 / 652.8 ps at SS against 100 /
595 ps, 229.0 ps skew at FF) and 11 of 16 SRAM clock windows at SS, while its
timing passes in both modes. The lane report, four-state reset, scan shift
and level figures pass on it.

The top's eleventh build, of the current RTL with the scripts of f47837b,
on the partition's views committed in `views/pwe_port/`, is the layout in
progress (run record
"Eleventh top build"). Its placement passes the floorplan check (52.9%), and
its global route ends inside the stage's guard, with setup -21.7 ps at SS and
hold +1.4 ps at FF after the repairs. The tenth build had stopped there at
-744.7 ps and -224.1 ps: the placer had filled the pin channels of the cell
buffer's banks with logic, and the router took hundreds of nets round the
banks. The floorplan now keeps global placement out of those channels.
It routes to 0 markers (1 h 38 min at 12 threads), and its extracted layout
reads setup -3.2 ps at SS and hold -19.2 ps at FF before the ECO. The ECO's
first attempt stopped on a name taken by the tree stage's clock twins, which
f120650 mends; the ECO and the later stages, the sign-off command and the own
checks have not finished on this build. The flat check with the delivered flat
constraints has therefore run on no layout, and no finished top layout
holds the RTL changes after 4bf748c. A top build took about six hours from the grid stage
at 12 threads in the ninth build; the partition's rebuild took 1 h 46 min on
this session's machine.

## RTL freeze

The RTL is frozen at commit 3fec31d. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, recorded in `runs/`.
Seven changes have been made:

- the AHB bridge's state machine clears during reset, because the four-state
  reset run found its X reaching every lane (run record "Four-state reset run
  and the AHB bridge");
- each partition's register-bus answer passes a second register on its way to
  `cfg_bus`, because the path from beside a partition to `host_rdata` missed
  setup by 71.4 ps at SS across the die (commit d27e10b, run record
  "Configuration read stage"). Port accesses take one core cycle more. The
  change was reviewed against the requirements and the specification alone
  (design review, R19 to R21);
- the port's line frees a FIFO entry at word 8 of its cell through an 18-word
  tail register, and the shaper holds a pick that finds the FIFO full, because
  with several ports backlogged the top delivered one cell every 7.71 core
  cycles and backlogged lanes sent idle cells (85df163, run record "Dequeue
  loop under contention", design review R23 to R29);
- `VC_GCRA` holds T and L in 14 bits each, because the shaper's signed 16-bit
  slot compares broke for values of 32,768 and more (edf1bf5);
- `SLOT_COUNT` reads 0 while the pclk side is in reset (7011184);
- the AHB bridge holds a transfer sampled on the first hclk edge of a reset and
  drops the acknowledge of a request cut by `ahb_hresetn`, which had answered
  the next transfer; the minimum `ahb_hresetn` is 16 ns (9edc27f, 789c384,
  design review R22). These three are recorded in "GCRA range, SLOT_COUNT
  after reset and bridge resets";
- a VC at T = 0 with cells and no cell in flight follows the slot count as an
  idle VC does, because a VC paused while it had cells kept its cells up to
  2.83 ms after T was set again, once the count had run more than 32,767 - L
  slots past its TAT (6cedec3, bench case `pause`).

## Targets and results

Timing uses scan flops, clock gates, 5% OCV and the specification's
uncertainties, at SS (0.63 V, 100 C) unless stated. Partition figures come
from the sign-off command on the partition's ninth start at b0363b9, of the
current RTL, and the flow's own reports of that layout (run record
"Partition in its frozen outline", section Ninth start). Top figures are of
the RTL of 4bf748c and come from the ninth build with its hold stage, its
sign-off at 4bf748c and own checks on the same layout (run record "Ninth top
build"), unless the row names another run. SRAM timing rests on the kit's typical-only views and is an estimate.

| target (specification) | limit | partition `pwe_port`, ninth start (b0363b9) | top `hopea_pwe`, ninth build (RTL of 4bf748c) | run |
|---|---|---|---|---|
| bench: core cycles per cell in, workload, counted at the packet stream | at most 7.0 | 6.86 | 6.86 | Configuration read stage |
| bench: core cycles per cell out, every port backlogged, counted on the lanes | at most 7.0 | 6.98 | 6.98 (7.71 before the dequeue change) | Dequeue loop under contention |
| bench: idle cells on backlogged lanes, six and two ports | 0 | 0 | 0 (53 with six ports before) | Dequeue loop under contention |
| bench: line cycles per cell, one port | at most 13.5 | 13.50 | 13.50 | Configuration read stage |
| bench: grant to first FIFO word | at most 10 | 9 | 9 | Configuration read stage |
| cells | about 25,000 / 42,000 | 26,063 synthesized, 27,922 placed | 41,853 synthesized; 57,020 in the final layout (own count) | Partition in its frozen outline; Ninth top build |
| die area | 7,760 / 161,400 um2 | 7,754 um2, passes | 161,394 um2 (the frozen outline), passes | Partition in its frozen outline; Ninth top build |
| setup, func | 0 ps | +12.5 ps; TT +34.8 ps, FF +39.2 ps | +5.0 ps; TT +36.9 ps, FF +39.5 ps | Partition in its frozen outline; Ninth top build |
| hold | 0 ps | +6.8 ps (FF), +12.7 ps (TT), +18.4 ps (SS) | +3.3 ps (FF), +16.3 ps (TT), +24.1 ps (SS) | Partition in its frozen outline; Ninth top build |
| shift mode | 0 ps | setup +24.5 ps, hold +6.8 ps at FF | setup +579.3 ps, hold +4.5 ps at FF | Partition in its frozen outline; Ninth top build |
| lane window, each port | 70 ps, both edges, SS and FF | flow report: txc setup +25.1 ps at SS, hold +30.9 ps at SS and +42.9 ps at FF | flat with the rebuilt partition: worst 46.8 ps at SS and 32.3 ps at FF, 23.2 ps of margin | Partition in its frozen outline; Ninth top build |
| core_clk skew / insertion | 100 / 595 ps over all levels | 38.0 / 218.3 ps inside (sign-off: latency 200.7 ps) | flat, registers and clock gates of both levels: 281.7 / 652.8 ps at SS, 229.0 ps skew at FF, misses (eighth build: 278.4 / 650.8 ps) | Partition in its frozen outline; Ninth top build |
| levels' mean at SS and FF | within 20 ps | | -7.3 / -6.8 ps at global route | Ninth top build |
| packet pin flops from the mean | within 30 ps | | -38.3 to -7.1 ps at SS at global route, outside at the early end; sign-off's port-register skew 32.7 ps against 44.5 ps, passes | Ninth top build |
| pclk skew / insertion per port | 80 / 595 ps | 20.5 / 149.8 ps | flat with the rebuilt partition: 18.1 / 109.2 ps at SS at worst | Partition in its frozen outline; Ninth top build |
| clock slew at TT | 60 ps | 37.9 ps | 50.2 ps, passes, after the ECO split 58 clock pins on 8 nets onto twin drivers | Partition in its frozen outline; Ninth top build |
| SLVT share | at most 25% | 14.7% (level figures) | 13.6% (7,767 of 57,020 cells) | Partition in its frozen outline; Ninth top build |
| utilisation | 58% partition, 54% top | 56.4% (level figures) | 53.5% (own count) | Partition in its frozen outline; Ninth top build |
| channels between partitions | at most 12 um | | 10 um | Ninth top build |
| scan chains | shift through every chain | | 18 chains, 50,595 flops through 2,186 lockup latches, pass | Ninth top build |
| static IR drop | 0.75% partition, 1.75% top | 0.27% (1.9 mV) | 0.90% (6.3 mV), passes (eighth build: 2.09%) | Partition in its frozen outline; Ninth top build |
| DRC, LVS | clean | clean | clean; the routing check passes | Partition in its frozen outline; Ninth top build |
| power, workload | | 4.85 mW at TT | 158.5 mW | Partition in its frozen outline; Ninth top build |

The ninth build's die is the frozen outline of d7a50b3, 625.3 x 258.1 um
(the fifth build's was 625.3 x 258.4 um). The eight partitions of 66.6 x 116.4 um stand in one row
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
- hold on the scan links at the top, by lockup latches where a chain crosses
  tree branches: +5.1 ps at FF in both modes on the fifth build, and no scan
  path among the eighth build's misses (Fifth and Eighth top builds);
- the die-area goal: the frozen outline, 161,394 um2 (Eighth top build);
- the packet stream's setup and hold at the top: the ECO repair and a stream
  stage fit each input's hold buffers to its need, and the ninth build's
  sign-off reads setup +5.0 ps at SS (Ninth top build);
- the last hold misses at FF: a hold stage on the routed database moves cells
  on the failing paths to slower threshold voltages, with no net routed again,
  +3.3 ps at FF in the ninth build's sign-off (Ninth top build, section Hold
  stage);
- static IR drop at the top: the grid stage keeps the core grid 1 um from the
  SRAMs' south and north edges and checks the rails beside them, 0.90% in
  the ninth build's sign-off (Ninth top build);
- the top's sign-off: SIGNOFF PASS at 4bf748c, beside the partition's at the
  same commit (Ninth top build, section Sign-off at 4bf748c);
- data slew and routing at the top: none over its limit, and the ECO route
  ends on 0 markers (Eighth top build);
- the ECO route's stops on pins without access points (DRT-1231): wires that
  end on a pin's M2 shape away from its access points, opened before the
  route (Eighth top build, section Cause of the stops);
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
- the output rate with every port backlogged, 6.98 core cycles per cell on
  the lanes, and no idle cell on six or two backlogged lanes (Dequeue loop
  under contention);
- VC_GCRA's range, SLOT_COUNT while the pclk side is in reset, and the
  bridge's answers around `ahb_hresetn` and `rst_n` (GCRA range, SLOT_COUNT
  after reset and bridge resets);
- the partition in its frozen outline, of the current RTL: 7,754 um2 under
  the 7,760 um2 goal at 56.4% utilisation, and SIGNOFF PASS at b0363b9
  (Partition in its frozen outline, section Ninth start);
- the shaper's catch-up of a VC with cells, which mutants 19 and 22 of
  6cedec3 reached unseen: the `held` bench run stops the lane inside a cell
  of 21 contending VCs and checks every TAT (Mutation survivors, section
  Contending VCs at 6cedec3);
- the delivered flat constraints bound the core_clk to pclkN crossings, and
  the flat check reads them; on the synthesized netlists of both levels every
  crossing is then a max-delay path with no hold check, and the check has not
  yet run on a layout with them (Floorplan check of the top and flat
  crossings);
- the detours at the top's global route: the placer had filled the pin
  channels of the cell buffer's banks with logic, and the router took 366
  nets there round the banks; soft placement blockages over the channels
  keep global placement out, and the eleventh build's global route reads
  setup -21.7 ps and hold +1.4 ps after its repairs, where the tenth build
  stopped at -744.7 ps and -224.1 ps (Eleventh top build);
- the top builds beside the partition: it reads the partition's views from
  `views/pwe_port/`, which `make LEVEL=pwe_port views-check` holds byte for
  byte to the partition's layout (Eleventh top build);
- the partition's timing views against flat timing, one path of each class:
  the views are optimistic by up to 47.9 ps at the partition pins, so the flat
  check is the one that judges them (Partition timing views against flat
  timing).

Open (every miss of a sign-off run also stands in `signoff/pending`):

| class | open item |
|---|---|
| layouts of the current RTL | the partition's ninth start, of the RTL of 6cedec3, is signed off at b0363b9 (Partition in its frozen outline). The top's eleventh build, of the same RTL, passes global route inside its guard (setup -21.7 ps, hold +1.4 ps after the repairs; levels' mean +23.5 ps at SS against 20 ps, packet stream pin flops 35.2 ps before the mean against 30 ps) and routes to 0 markers with setup -3.2 ps at SS and hold -19.2 ps at FF before the ECO; the ECO and later stages have not finished on it (Eleventh top build). The top needs a finished layout, SIGNOFF PASS and the own checks, the flat check with the delivered flat constraints among them, at one commit with the partition's. The last finished top layout, the ninth build of 4bf748c, lacks the dequeue-rate, bridge-reset, GCRA-range, SLOT_COUNT and T = 0 changes, and the flat check with the delivered flat constraints has run on no layout |
| dequeue loop | no run measures seven backlogged ports, or six beside light traffic on the other two, which the loop's derivation covers (design review R24, R25) |
| rebuild at one commit | the partition was rebuilt from an empty build folder at one commit in its ninth start. The top's layout of record, the ninth build, was built stage by stage with the scripts of four commits (2656e9c, 3663cbd, 8d5775f, 4bf748c), and no top layout has been rebuilt from an empty build folder at one commit (Ninth top build) |
| packet stream pins | setup and hold pass in the ninth build's sign-off, but item 6's two hold buffers per input is not met: 357 on the 77 input chains after the ninth build's stream fit, and the pin flops lie -38.3 to -7.1 ps from the top registers' mean at SS at global route, outside the 30 ps window at the early end. The cause, found on the eighth build: each pkt_* input's budget counts from the register nearest the mean clock arrival, with the derates on both clock paths and no common path to credit, and the tree stage and global route put four to six RVT hold buffers on each input (12.9 ps at FF for 29.0 ps at SS each). The ECO repair's own view of these inputs is far from the routed one (`pkt_data[28]`: 57.1 ps of hold in session, -16.3 ps routed), and the stream stage's detailed route takes as long as the ECO route (Eighth and Ninth top builds) |
| core_clk skew, insertion | flat over registers and clock gates of both levels on the ninth build: 281.7 / 652.8 ps at SS (earliest `_68097_/CLK` at 371.1 ps, latest a lockup latch), 229.0 ps skew at FF; 11 of 16 SRAM clock pins outside their window at SS and 11 at FF (eighth build: 278.4 / 650.8 ps), where the tree stage had 1 of 14 SRAMs outside; attempts at the spread: gate clones and leaf splits (seventh build), the obstruction-aware builder (twice), a slew split of the builder's nets and the balance steps on global-route parasitics, of which each that improved the tree stage's estimate lost it at global route; the late end is already in the tree builder's result, on strings of leaf buffers along the thin channels (Seventh and Eighth top builds) |
| clock slew | sign-off passes at TT, but through the ECO's twin drivers: the ninth build's ECO split 58 clock pins over 55 ps at SS on 8 nets onto 12 twins (eighth: 68 pins on 11 nets), so the tree stage still leaves clock nets to the ECO (Ninth top build, section ECO stage) |
| hold buffers | fifth build: 4,616 at the tree stage, 77 at global route and 1,532 in the ECO, with 2,577 lockup latches; eighth build: 3,954 at the tree stage, 918 at global route and 1,384 in the ECO, with 2,186 lockup latches; ninth build: 3,954 at the tree stage, 940 at global route, 1,254 in the ECO and 22 in the stream stage, with 2,186 lockup latches; eleventh build: 4,706 cells from the tree stage's hold repair and 840 hold buffers at global route, with 2,239 lockup latches (Eleventh top build) |
| flow | the ECO's clock twins and delay chains drive nets that bear their cells' names, which lose their inner nodes when parasitics are read (STA-1652): the stream stage timed 34 clock nets without their wires. The hold and final stages rename those nets; the ECO script itself is unchanged, so that make keeps this layout (Ninth top build, section Hold stage). Twice a make run rewrote the ECO stage's stamp with its unchanged hash and started the ECO again; the cause was not found (same section) |
| tests | mutants 16 and 28 of the partition and 11, 22 and 106 of the top survive (Mutation survivors). The `pause` bench run simulates 716 us and takes about two minutes, far over the 40 s that the sign-off command asks for all runs together, so the mutants check takes about 50 minutes at two jobs. The reset tests ran gate-level only in the top's gatesim, with the partitions as RTL, and the FIFO reset sweep steps one port only (Reset tests and requests that meet) |
| floorplan check at the top | the check passes on the eleventh build's placement (52.9%, lanes in port order, each pclk 0.912 um from its lane, 22 blocks with their 2 um keep-outs clear, 18 chains), but no routed top of the current RTL exists for `make signoff` to judge (Eleventh top build). In CI it judges the top's settings alone |
| hand-off | `make handoff` exists and the lane data sheet comes from the fifth build's lane report (the eighth build's worst lane figures are the same); the views read up to 35.7 ps better than flat timing at the partition's inputs on the fifth build (Partition timing views against flat timing), and release 1.0 is not made |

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
| `scripts/` | stage stamps, floorplan check, hand-off, lane data sheet and layout pictures |
| `signoff/` | sign-off configurations, the locked limits, targets of the own checks, and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, integration notes, lane data sheet, design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |
| `views/` | the partition's views that the top's flow reads, generated from the partition's layout and held to it by `make LEVEL=pwe_port views-check` |

## Building and testing

The tools are those installed on the project's machines: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, rumur (for
`make model`), and the sign-off command `signoff`, which is the project's
sign-off and is needed for every check below.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off command's function checks on both levels, the partition's flow through placement, the top's synthesis, early sign-off runs of both levels, the floorplan and scan check of the partition's placement and of the top's settings, the own checks' self-tests and the mutation proofs |
| `make LEVEL=pwe_port place` | partition from RTL to a placed database in `build/flow/pwe_port/` |
| `make LEVEL=hopea_pwe place` | the top through placement, on the partition views committed in `views/pwe_port/` |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks, the floorplan check of both placed levels among them (hours; outside CI) |
| `make handoff` | the hand-off views from what `make signoff` leaves, into `build/handoff/` |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

A stage reruns only when the content of its inputs or settings changes. The
function checks in CI leave out the goals, since the die area goal needs a
layout; the whole sign-off judges them.

================
Ninth top build
================

The ninth top build runs the scripts of 2656e9c and after from the grid stage
on: the memories grid keeps the core grid 1 um from each SRAM's south and
north edges, so that the rails of the rows beside the SRAMs keep their via
stacks (run record "Eighth top build", section Power grid beside the SRAMs).
Its grid stage to global route ran at 8 threads at 2656e9c (same record,
section Next build to global route): the grid check passes, the placed
netlist is the eighth build's byte for byte, and global route read setup
+8.7 ps at SS and hold -6.9 ps at FF after repair, with no overflow. The
partition is the one signed off at 9dd0bb2 and rebuilt at 767d1f5.

Packet stream inputs on the eighth build
----------------------------------------

The eighth build's sign-off failed setup at SS on 63 endpoints, all packet
stream pin flops, and hold at FF on the same stream's ``pin_valid``. The
following sessions read its layout (the sign-off's ``layout/final.odb``,
parasitics and library lists, with the func constraints), one corner each as
the sign-off does, and then both corners together as the flow's repair
sessions do.

The input budgets count from the register nearest the mean clock arrival,
which the sign-off picks in each corner's own session: at SS
``u_buf_mgr.store_data[183]`` (the mean over 12,367 top registers is
486.9 ps), at FF a lockup latch,
``lockup_u_buf_mgr_u_free_list_free_map_78___SDFF_PN1_`` (mean 358.9 ps). A
hold check compares the reference's early clock with the pin flop's late one,
and a setup check the reference's late clock with the pin flop's early one,
with no common path to credit, so the derates on both clock paths count in
full. On ``pkt_valid`` at FF the reference's clock arrived at 332.7 ps (early)
and ``pin_valid``'s at 402.8 ps (late), 70.1 ps apart, though the pin flop
lies only 17.5 ps after the mean (its arrival taken midway between early and
late). The pin flops lie from 29.6 ps before to 17.0 ps after the mean at SS,
and from 22.9 ps before to 17.5 ps after it at FF; each flop's offset differs
between the corners by at most 11.2 ps.

Each pkt_* input's window between hold at FF and setup at SS is therefore
narrow, and its hold buffers decide where it falls. From the sign-off's own
reports, a BUFx2 hold buffer takes 29.0 ps at SS (late) and 12.9 ps at FF
(early) in RVT, 18.1 and 9.8 ps in SLVT (medians over 24 to 28 RVT and 11 to
14 SLVT buffers on reported paths). The buffers on each input's chain, in the
build's databases:

================================ ========================================
stage                            hold buffers on the pkt_* input chains
================================ ========================================
placement                        0
tree stage                       4 to 6 on each pkt_data input
global route                     5 or 6 on each pkt_data input
route stage                      421
ECO                              469: 48 RVT added, 27 moved from RVT to
                                 SLVT by the setup repair, 2 resized
================================ ========================================

On the final layout, the sign-off's one-corner sessions read the 63 inputs
that miss setup at SS with 21.4 to 45.5 ps of hold to spare at FF:
``pkt_data[31]`` at -32.3 ps setup had 33.9 ps of hold. The hold buffers had
been added past the need. A session with both corners loaded (the flow's
repair sessions) read every pkt_* input's hold 1.5 to 1.6 ps better and its
setup 0.5 to 0.6 ps worse than the one-corner sessions, with a different
reference register (``lockup_u_pw_check_u_order_head_4___DFFE_PP_``, nearest
the mean at both corners at once); that difference is small beside the
excess.

The eighth build's ECO repair judged it differently: it ended at setup
+4.1 ps at SS over the whole design, where the routed layout then read
-34.3 ps (the ECO route's closing report) and -32.3 ps (sign-off) on the
pkt_* inputs, 38.4 ps apart. Its new cells, the clock ECO's delay chains and twin drivers
included, have no wires in that session. Which of them makes up the 38.4 ps
was not traced.

Two steps now fit each input's hold buffers to its need at FF (8d5775f):

- in the ECO repair, before the repair (margin 20 ps) and after it (15 ps),
  each input's hold buffers are cut, those with the largest delay at SS
  first, while its hold slack in the session stays above the margin, and the
  RVT ones left move to SLVT while the margin allows; the setup repair leaves
  the input chains alone, since it had moved hold buffers to SLVT for 3 ps of
  hold each, which the hold repair then paid back with whole RVT buffers;
- a stream stage after the ECO route (top only) fits the inputs again on the
  ECO route's extracted parasitics: it cuts to a 10 ps hold margin, and an
  input under 6 ps takes SLVT hold buffers, up to 10 ps and as far as its
  setup keeps 5 ps; the changed nets are opened with the pin wire step and
  routed again, and the final stage starts from its database.

Trials on copies of the eighth build's databases (scratch folders, 3
threads): the ECO repair with the first step cut 7 and moved 5 of 421 chain
hold buffers before the repair, and cut 1 and moved 13 after it, with the
same repair figures as the eighth build's ECO (setup +4.1 ps at SS, hold
-5.8 ps at FF, 1,384 hold buffers); the stream stage on the eighth build's
ECO database cut 93 and moved 48 of its 469 chain hold buffers, and the worst
pkt_* setup in that session went from -34.3 to -7.5 ps, with the worst pkt_*
hold at 4.1 ps (``pkt_data[7]`` and ``pkt_data[16]``, where setup leaves no
room for a buffer). The route of the changed nets was not tried there.
``pkt_data[27]`` (hold 13.6 ps, setup -7.5 ps in that session) has a window
that no choice of hold buffers fits; its pin flop's clock would have to move.

Detailed route
--------------

``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 route`` at 3663cbd, from
05:38 to 07:19 (a first start at 8 threads, 05:21, ended with the session
before its first pass). The router took 1 h 37 min (peak 31.0 GB); markers
after each pass: 27,658, 5,682, 4,499, 319, 118 and 45, which the route stage
leaves to the ECO (eighth build: 27,194 to 21).

ECO stage
---------

``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 eco`` at 8d5775f, from
07:19 to 09:01. The repair (``6_4_eco.log``):

- on the route's parasitics: setup -10.5 ps at SS, hold -19.5 ps at FF
  (eighth build: -13.8 / -19.3 ps);
- clock ECO: 40 of 87 port registers behind 18 delay chains, 58 clock pins
  over 55 ps at SS on 8 nets split onto 12 twin drivers (eighth: 36 behind
  17, 68 pins on 11 nets, 14 twins);
- packet stream inputs before the repair: 45 hold buffers cut and 16 moved to
  SLVT, leaving 376 on the chains; the session then read the inputs' hold at
  5.2 ps and their setup at 0.2 ps at worst;
- setup repair: 4 cells resized; hold repair: 909 endpoints, 1,254 hold
  buffers (one of them on the chains), ending at its 10 ps margin with no
  RSZ-0064 (eighth: 1,384, ending at -5.8 ps); after it 3 chain buffers cut
  and 56 moved to SLVT, 374 left;
- in session: setup +0.2 ps at SS, hold +10.0 ps at FF; 1,316 cells added,
  134 resized, 2,815 nets to route again.

The pin wire step opened 50 more nets (18,357 routed nets on pins with M2
shapes), and the ECO route ran in one session in 1 h 35 min at 12 threads
(peak 30.8 GB); markers after each pass: 7,131, 2,657, 2,401, 210, 96, 24, 6,
6 and 0. On its extracted parasitics (the route script's closing report):
setup -5.9 ps at SS (total -11.4 ps), hold -16.3 ps at FF, both on pkt_*
inputs. The routed layout again read some inputs far from what the repair
session had judged: ``pkt_data[28]``, with 57.1 ps of hold in the repair
session before two of its buffers were cut and two moved to SLVT, read
-16.3 ps routed.

Stream stage
------------

``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 stream`` at 8d5775f, from
09:01. On the ECO route's parasitics it cut 17 chain hold buffers, moved 48 to
SLVT and added 22 SLVT ones on 10 inputs (``pkt_data[28]``: hold -16.3 ps,
setup +86.4 ps, three added), 357 left on the chains; in session the inputs
then read hold 1.9 ps and setup 5.7 ps at worst. ``pkt_data[7]`` and
``pkt_data[16]`` (hold -5.6 and -6.1 ps) took one buffer each, which their
setup allowed. 143 nets went to be routed again; the pin wire step opened
38 more (18,960 routed nets on pins with M2 shapes).

The stream stage's route reran the router's passes over the whole top for
the 181 open nets: its first pass took about 24 minutes and left 1,709
markers, and its next two left 1,372 and 1,335.

Noticed and not traced
----------------------

- The repair session's view of the pkt_* inputs' hold sits far above the
  routed one where the clock ECO moved pin flops behind delay chains. A
  likely cause, not checked: the clock ECO reconnects pin flops from routed
  leaf nets to new, unwired nets, so those nets and the leaves they leave
  have no extracted parasitics in the session, and the flops' clocks read
  early there, which reads hold better than it is.
- The stream stage's route costs about as long as the ECO route, so a fit
  on routed parasitics adds a whole route to the stage sequence; the clock
  ECO routed before the repair would give the repair a routed clock instead.

The stream route then ended on 0 markers after its seventh pass (1 h 12 min
in all, 12 threads, peak 30.6 GB; markers 1,709, 1,372, 1,335, 29, 2, 2, 0).
On its extracted parasitics: setup +5.8 ps at SS, hold -0.5 ps at FF over the
whole design; the pkt_* inputs at hold 2.7 ps and setup 5.8 ps at worst.

Final stage
-----------

``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 gds report`` at 8d5775f,
ended 10:28. The final reports (one corner a session): func setup +5.0 ps at
SS and +39.5 ps at FF, hold +20.9 ps at SS and -2.9 ps at FF; shift mode hold
-2.9 ps at FF. The flat check (own, beside the sign-off) read core_clk skew
281.7 ps and insertion 652.8 ps at SS, 229.0 ps skew at FF, hold -2.9 ps at
FF, and SRAM clock pins outside their window; the lane report passes (worst
32.3 ps at FF against 70 ps). Four-state reset, scan shift and
level figures pass.

.. image:: images/hopea_pwe_final9.png

.. image:: images/hopea_pwe_final9_clock.png

Sign-off
--------

``signoff run signoff/hopea_pwe.toml -j 10 --record`` ran on this layout at
8d5775f, from 10:28 to 11:33, with the eighth build's pending rows in place.
SIGNOFF FAIL, 27 checks passed; its failing lines::

    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row hopea_pwe:ir:drop/VDD: remove the row
    FAIL  slack        40 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row hopea_pwe:slack:setup/func/SS: remove the row
            fail hold/func/FF: -0.002903 ns (at least 0), port_addr[1][9]$_DFF_P_/QN to port_wdata[1][7]$_DFF_P_/SI; 7 of 25726 endpoints miss, by 0.008615 ns in all
            fail hold/shift/FF: -0.002903 ns (at least 0), port_addr[1][9]$_DFF_P_/QN to port_wdata[1][7]$_DFF_P_/SI; 7 of 25716 endpoints miss, by 0.008463 ns in all

Figures from its report: setup +5.0 ps at SS, +36.9 ps at TT, +39.5 ps at FF;
hold +20.9, +6.2 and -2.9 ps; IR drop 6.3 mV (0.90%, against 1.75%; eighth
build 2.09%); port-register skew 32.7 ps against 44.5 ps; clock slew at TT
50.2 ps against 60 ps; clock latency 484.5 ps and skew 260.0 ps by the
sign-off's count; power 158.5 mW. The packet stream's setup and the static
IR drop, two of the eighth build's four misses, pass; hold at FF now misses
by 2.9 ps on a scan link, not on the packet stream. signoff/pending holds the
two hold rows and the flat check's row.

Hold stage
----------

The sign-off's one miss ran through the ECO's clock twins: on the scan link
``port_addr[1][9]`` to ``port_wdata[1][7]/SI`` the launch clock came from
``clkbuf_leaf_120_regs_root_regs`` (33.3 ps at FF) and the capture clock from
its twin ``clkbuf_leaf_120_regs_root_regs_split1`` (46.6 ps), with no cell on
the data path; the four functional misses (``u_pw_check.line_entry`` to
``work_copy``, -2.5 to -0.5 ps) were captured through twin leaves too.

Cause of the gap between the stream stage's view and the final one: the
clock ECO names each twin's output net after the twin cell
(``flow/eco_clock_hopea_pwe.tcl``), and a parasitic file names a net's inner
nodes NET:N and a cell's pins CELL:PIN. Reading ``6_4_eco.spef`` and
``6_5_stream.spef``, the stream stage's sessions reported STA-1652 (a node
read as a missing pin) over 1,000 times, so the twins' leaf nets were timed
without their inner nodes. The final stage renames such nets (34 on this
build) before its extraction, which is why its reports and the sign-off
read -2.9 ps where the stream route's closing report read -0.5 ps.

The new hold stage (``flow/hold_hopea_pwe.tcl``, 417f954) runs on the routed
stream database: it renames those nets as the final stage does, extracts the
layout with the final stage's rules, and, in a session of SS and FF, takes
each endpoint under 5 ps of hold at FF and moves the cells on its worst path
to the next slower threshold voltage, from the endpoint back, then its
launch register, one step at a time. A step stays only where it gains hold
at that endpoint, keeps 10 ps of setup at every signal pin of the cell, and
takes no hold at the cell's own pins under the margin. The kit's three
flavours of a cell differ only in their implant layers, so no wire changes
and no net is routed again.

``make LEVEL=hopea_pwe THREADS=8 hold``, then ``gds report`` (16:05 to 16:18,
with the script of 417f954 but for one comment, and make's ``-o`` holding
6_4_eco.odb and 6_5_stream.odb as they were): the extraction matched the
final stage's view (setup +5.8 ps at SS, hold -2.9 ps at FF in session); 74
endpoints under 5 ps; 163 steps on 101 cells (95 from SLVT to LVT, 68 from
LVT to RVT, five of them registers from LVT to RVT, among them
``port_addr[1][9]``, which gained the scan link 7.7 ps); two endpoints left
under 5 ps in session (the scan link at 4.8 ps and
``u_ingress.pin_beat[16]`` at 3.8 ps). The incremental timing after the
steps read setup -442.3 ps at SS, where a full update read +5.8 ps; the stage
now closes on a full update, but its steps were judged incrementally.

Sign-off of that layout at 417f954 (16:29 to 17:36, ``-j 10``): SIGNOFF FAIL,
26 passed. Slack passed in every mode and corner (setup +5.0 ps at SS, hold
+3.3 ps at FF) and IR drop passed, but routing, DRC and LVS failed: 11 wires,
vias or pins of the database missing from the GDS, and corner spacing on M2
to M6 (700, 4,782, 2,369, 304 and 11 in the routing check), 33,912 V1
enclosures by M2 in the deck's windows. Cause: the hold stage extracted the
layout in the session that then wrote its database, and the extractor drops
the router's patches from the database in memory (the final stage's own
comment says so, and writes its database first). From 4bf748c the hold stage
runs in two sessions, the first writing the renamed database before it
extracts. The partition's sign-off at 417f954 passed (SIGNOFF PASS, 27
checks).

``make LEVEL=hopea_pwe THREADS=8 gds report`` at 4bf748c (18:05 to 18:15,
make's ``-o`` as above): the same 163 steps, with the same figures. The
routed segments of the final DEF (1,317,824, patches included) equal those
of the stream stage's database one for one (own comparison of the two DEFs'
NETS sections, the stream database written to DEF for it). The final
reports (one corner a session): func setup +5.0 ps at SS and +39.5 ps at
FF, hold +24.1 ps at SS and +3.3 ps at FF; shift hold +26.2 ps at SS and
+4.8 ps at FF. Utilisation 53.5% and SLVT 13.6% (7,767 of 57,020 cells) by
the level figures check.

Twice in this session a make run (``report`` at 15:37 and ``hold`` at 16:05)
rewrote the ECO stage's stamp and started the ECO stage again; the stamp's
hash afterwards was the one it held before, and both runs were stopped before
the ECO wrote its database (the repair's log and ``6_4_eco_open.odb`` were
rewritten, the ECO database was not). The cause was not found: the stamp
commands, run alone and in a make run with the tools replaced by ``echo``,
left every stamp as it was. The runs after it held the ECO and stream
databases with make's ``-o``.

Sign-off at 4bf748c
-------------------

The partition: ``signoff run signoff/pwe_port.toml -j 3 --record`` at
4bf748c, 18:16 to about 18:40: SIGNOFF PASS, 27 checks, with the fourth
routed partition's figures (setup +1.7 ps at SS, hold +6.9 ps at FF).

The top: ``signoff run signoff/hopea_pwe.toml -j 12 --record`` at 4bf748c,
18:15 to 19:20, ran beside the partition's run, which empties its folder as
it starts. It passed every check but ``levels`` ("pwe_port: no run of its own
has judged this GDS") and counted no power for the partitions (115.1 mW,
against 158.5 mW with the partitions' 5.426 mW each): SIGNOFF FAIL, 28
passed. Run again alone (``-j 13``, 19:21 to 20:21, signoff/pending then
holding only the own flat check's row)::

    SIGNOFF PASS hopea_pwe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report: setup +5.0 ps at SS, +36.9 ps at TT, +39.5 ps at
FF; hold +24.1, +16.3 and +3.3 ps; shift mode setup +579.3 ps at SS and hold
+4.5 ps at FF; IR drop 6.3 mV (0.90% against 1.75%); port-register skew
32.7 ps against 44.5 ps; clock slew at TT 50.2 ps against 60 ps; clock
latency 484.5 ps and skew 260.0 ps by the sign-off's count (its own registers
only); power 158.5 mW. Among its notes: the DRC deck ran on 328 of the die's
1,638 windows; the SRAMs are black boxes taken as their LEF pins, with
typical-only timing views; the partitions are timed by their Liberty views,
not flat, which is what the own flat check is for.

Own checks on the same layout (``make signoff``'s own check lines, 18:46 to
19:26): flat timing FAIL in func and shift at SS and FF on core_clk skew and
insertion (281.7 / 652.8 ps at SS, 229.0 ps skew and 508.5 ps insertion at
FF) and 11 SRAM clock pins outside their 40 to 60 ps window at each corner;
its timing passes (core_clk setup +5.0 ps at SS, hold +2.7 ps at FF, on
``port_addr[1][7]`` into ``u_port1``); the lane report (46.8 ps at SS,
32.3 ps at FF against 70 ps), four-state reset, scan shift (18 chains,
50,595 flops, 2,186 lockup latches), level figures (top 53.5%, SLVT 13.6%;
partition 56.7%, 11.5%) and the checks' self-test PASS.

Third top build
===============

The top was rebuilt from its synthesized netlist with ``make LEVEL=hopea_pwe
THREADS=10 gds report`` at commit 4bc96ea, on the views of the partition as
signed off (runs: third routed pwe_port, layout of 25c3d5b). Synthesis was not
redone: its inputs were those of the second build. This is the first top
since the first build that reached detailed routing, and the first whose ECO
stage ran in full.

Clock tree
----------

The second build stopped at global route because its register tree ended
about 200 ps after the partition flops at FF (runs: second top build). The
register tree started at the core_clk pin on the west edge, and its 600 um to
the east ran through the tree builder's own long-wire buffers, while the
partitions had a trunk of their own from the same pin. The two paths across
the die differed in make-up, so they scaled differently with corner and
layer.

Commit 4bc96ea builds one buffered chain from the core_clk pin to the centre of
the partitions' north edges and starts both branches from its end. The tree
builder now builds the register tree from a root buffer at the centre, with
core_clk defined at that buffer for the build and at its port again
afterwards. Three more changes came out of trials on the second build's
placement (below):

- every clock gate is built as ICGx4_ASAP7_75t_SL in place of the ICGx1 that
  synthesis gives. An ICGx1 took 127 ps at SS on the global route to drive the
  root of its branch, and the tree builder then delayed every ungated register
  by seven buffers to match;
- the tree buffers are BUFx12f_ASAP7_75t_SL in clusters of 30 within 50 um, in
  place of BUFx12_ASAP7_75t_L in clusters of 20 within 40 um (the partition
  keeps its own settings);
- the trunk is aimed 40 ps later than the partition's insertion asks for,
  because on the global route the register tree read 64 ps later than on the
  tree stage's M5 estimate and the trunk 13 to 33 ps later.

Trials on the second build's placement, each judged on a global route of the
tree stage's database before any repair (``estimate_parasitics
-global_routing`` after ``global_route`` with the route stage's layers):

============================== ============= ============= ============= =============
figure at global route         second build  common root,  A, SLVT tree, B, ICGx4
                                             LVT tree (A)  30/50 (B)     (this build)
============================== ============= ============= ============= =============
top registers, SS              533 to 852    661 to 858    569 to 783    556 to 710
top registers, FF              329 to 599    446 to 609    412 to 573    401 to 539
partition pins, SS             343 to 368    404 to 432    340 to 360    333 to 339
setup, SS                      -203.6        -198.8        -281.2        -193.3
hold, FF                       -107.0        -52.7         -102.1        -65.1
hold endpoints, FF             2,322         448           1,207         823
============================== ============= ============= ============= =============

All times are in ps. With the common root, the registers and the partition
flops moved together from SS to FF: in trial B the registers came 40 ps after
the partition flops at SS and 44 ps after them at FF (each partition's flops
counted at its pin plus the middle of its view's insertion, 243 ps at SS and
146 ps at FF).

The tree stage of this build gave the same report as trial B with the clock
gates (the placement was rebuilt from the same inputs and came out the same),
on its own M5 estimate::

    SS top registers 9927, mean 541.3 ps, from 510.6 to 625.1 ps
      partition pin target 324.1 ps, delay buffers 0 ahead of the trunk and 2 ahead of the register tree
      u_port0  pin  328.1 ps ( +4.0), flops from  546.1 to  596.0 ps, leaf BUFx12_ASAP7_75t_SL
      u_port7  pin  326.2 ps ( +2.1), flops from  544.2 to  594.1 ps, leaf BUFx12_ASAP7_75t_SL
    core_clk SS insertion 625.1 ps, skew 114.6 ps over top and partition flops
    clock pins 12702, slew at most 146.6 ps, 94 over 60 ps
    FF top registers 9927, mean 386.2 ps, from 365.5 to 460.4 ps

The stage added 8,500 hold buffers (12,987 in the second build).

Global route
------------

Global routing cleared its overflow after 9 extra iterations (786,006 um; M2
13.3%, M3 10.4%, M4 11.0%, M5 5.1%, M6 12.3%, M7 0.5% of capacity). The
route stage's repair on the router's parasitics then ran as follows:

====================== ============= ============= ============================
step                   setup (SS)    hold          worst endpoint
====================== ============= ============= ============================
slew repair            -142.6 ps                   233 buffers in 122 nets
setup repair           -94.2 ps                    ``u_cfg_bus.host_rdata[21]``
hold repair                          -69.5 to      2,035 hold buffers,
                                     -16.6 ps      ``u_ingress.pin_beat[63]``
====================== ============= ============= ============================

::

    route: setup -93.6 ps, hold -16.8 ps at global route

Both are inside the stage's limits for a detailed route (-150 ps and -20
ps). The setup misses are the configuration read path from the partition
acknowledge registers (``prt_ack``) to ``u_cfg_bus.host_rdata`` across the
die; the hold misses are the ingress pin flops, whose inputs count from the
mean clock arrival while their own clock comes later.

Detailed route
--------------

Five passes of the detailed router took 86 minutes at 10 threads and up to 30
GB (21, 28, 19, 12, 5 and 1 minutes) and left one marker, an M3 spacing between
VDD and a clock net::

    [INFO DRT-0199]   Number of violations = 22716.
    [INFO DRT-0199]   Number of violations = 4006.
    [INFO DRT-0199]   Number of violations = 2860.
    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 1.

Extracted after the route, the ECO stage read setup -71.4 ps and hold +0.7 ps
at SS, setup +137.5 ps and hold -32.7 ps at FF.

ECO
---

The ECO stage repaired 39 slew misses (36 buffers), setup to -38.9 ps at SS
(the same read path, where the resizer could not rebuffer the nets from
``prt_ack[5]`` to ``[7]``) and hold to -19.2 ps at FF with 1,534 hold
buffers, then routed 3,106 nets again. Its first three detailed routes stopped
after seven minutes with::

    [ERROR DRT-1231] Pin u_buf_mgr.store_data\[241\]$_DFFE_PP_/SE does not have access point

on a scan enable net of 74 pins. The ECO stage now takes the nets of such a
pin's cell off their wires and routes again, up to eight times (commits
62b9350, d528a82 and 9c0865e). With 9c0865e the fourth attempt took the
five nets of that flop off their wires after the stop and then routed
through, but did not converge. Its eleven passes left::

    5576, 3015, 2932, 1486, 1411, 1411, 1411, 1411, 1411, 1411, 1411

markers, the last seven passes taking under a second each. Of the 1,411, 536
are shorts, 531 metal spacing and 290 end-of-line keep-outs, 808 of them on
M2; 206 involve VDD and 166 VSS. Extracted after that route, the stage
reports::

    eco: routed SS setup -68.8 ps, hold 20.9 ps
    eco: routed FF setup 133.4 ps, hold -18.8 ps

so the repair's setup gain (-71.4 to -38.9 ps on the estimate) was mostly lost
in the route. When this record was first written, the cause of the stuck
markers had not been analysed, and the record took them for real. The
sign-off of this layout (below) found none of them: the second route began its
first pass with the 1,411 markers that the stopped first route had found at
30% of its first pass, and ended on the same count, so the router had kept the
stopped pass's markers, which no later pass revisited.

Tree variant after the build
----------------------------

A later tree script (commit 670c2bc) tried to shorten the register tree's tail
and its slew: late leaves outside the clock gates could take a tap buffer on a
trunk pair, the trunk was aimed 70 ps late, tree wires were cut at 80 um while
core_clk still started at the register root, a buffer stood between the
centre and each quarter of the trunk, and the root chain had a buffer every
100 um. On the second build's placement, before repair on the global route,
it gave top registers 542 to 672 ps at SS and 383 to 491 ps at FF, partition
pins 368 to 373 ps at SS, setup -166.9 ps and hold -32.2 ps at FF (613
endpoints). The same script run through the route stage's repair on a fresh
placement (``make -f flow/flow.mk LEVEL=hopea_pwe FLOW_OUT=... route``, stopped
once the global route was written) ended at setup -120.4 ps and hold -24.5 ps,
worse than this build's -93.6 and -16.8 ps, and its tree stage added 10,411
hold buffers against 8,500. Commit 8459acf therefore puts the tree script back
to that of 4bc96ea. Its clock slew at SS was no better (67 pins over 60 ps,
worst 145.8 ps on one leaf of the clock gates' tree).

Findings for the next tree
--------------------------

- 9,389 of the 10,019 top flops stand west of the die centre (mean x 173 um of
  625, ``6_3_route.odb``), while the common root ends at the centre, so the
  register tree runs back west from there.
- The worst hold path at FF (extracted, before the ECO) is an ingress pin
  flop clocked 91 ps after the reference register of the input budget; its
  leaf buffer alone takes 57 ps.
- The worst setup path at SS runs about 500 um from ``prt_ack[5]`` to
  ``u_cfg_bus.host_rdata[12]`` through 16 buffers and 5 gates, with the
  launch clock 80 ps after the capture clock.

Fill, GDS and sign-off of this layout
-------------------------------------

The build went on to fill, GDS and the final reports (``make -f flow/flow.mk
LEVEL=hopea_pwe THREADS=12 gds report``, ECO scripts of 9c0865e). The final
report reads setup -68.8 ps at SS (TNS -493.8 ps) and hold -10.5 ps at FF (TNS
-69.5 ps); the shift mode meets both. ``signoff run signoff/hopea_pwe.toml -j
10`` at commit bc42e8b took 73 minutes and ended SIGNOFF FAIL (18 checks
passed). Apart from pending rows that no longer had a miss under them
(gatesim, equiv, power, LVS shorts, routing, electrical slew and port buffers,
port skew, levels, record), it failed on:

- rtl: ``u_buf_mgr.write_fields`` differs from the RTL, and the partition
  reset inputs of ``u_port1`` to ``u_port7`` have no partner, because
  synthesis left one ``port_rst_n`` flop for all eight partitions (below);
- slack: setup -68.8 ps at SS on ``prt_ack[5]`` to
  ``u_cfg_bus.host_rdata[12]`` (43 of 22,935 endpoints, -0.494 ns in all);
  hold -10.5 ps at FF on ``u_pw_check.pl_data[13]`` to the scan input of
  ``u_cell_cut.cc_data[380]`` (14 endpoints), in both modes;
- clocks: 68 of 10,019 clock pins over 60 ps at TT, worst 112.3 ps at
  ``u_vc_lookup.cmd_data[161]``;
- IR: static drop 1.881% of VDD against 1.75%, 13.2 mV at one register tree
  buffer (``clkbuf_4_4__f_regs_root_regs`` at 94.9, 202.2 um) on a single M1
  rail between two via stacks 5.4 um apart; the average drop is 0.13 mV.

DRC, LVS (shorts, opens, pins), routing, gate-level benches, equivalence with
the synthesized netlist, power (152 mW at the workload) and the electrical
checks passed. The own checks on this layout with the signed-off partition:
scan shift through all 18 chains passes; flat timing misses (core_clk setup
-68.8 ps at SS, hold -15.7 ps at FF on ``pkt_data`` to
``u_ingress.pin_beat``; core_clk skew 222.6 ps and insertion 619.5 ps at SS,
counting the SRAM clock pins that the tree hangs early; pclk skew 104.1 to
104.3 ps and insertion 252.3 to 253.0 ps at SS on every port, against 80 ps,
and 58.9 ps and 144.6 ps at FF); the lane report misses by 1.0 ps at SS
(txd0[8] falling 71.0 ps after its txc edge, 10 line edges over 70 ps) and
meets at FF (37.5 ps); the level figures of ``6_final.odb`` pass (53.3%
utilisation, 15.3% SLVT, 10 um channels).

Synthesis had merged the per-partition reset registers: the word-width
reduction inside ``synth`` took the eight equal inputs of ``port_rst_n`` for a
sign extension and kept one flop (``Removed top 7 bits (of 8) from FF cell
hopea_pwe.$driver$port_rst_n`` in ``1_synth.log``), although every register
carries the keep attribute.

Sources
-------

Figures above the sign-off section that name no other source come from the tree stage's report, the route
stage's log, the ECO stage's log up to its detailed route, and one timing
session on ``6_3_route.odb`` with ``6_3_route.spef`` at SS and FF (excerpts:
``runs/hopea_pwe_third_build_excerpts.txt``). The level figures
(``checks/level_figures.py`` on ``6_3_route.odb``) are 58,742 cells, 53.3%
utilisation against 54%, 15.6% SLVT and 10 um channels, and pass.

Pictures: ``runs/images/hopea_pwe_route3.png`` and
``runs/images/hopea_pwe_route3_clock.png`` (clock nets and buffers alone), both
of ``6_3_route.odb``.

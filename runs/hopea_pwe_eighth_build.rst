=================
Eighth top build
=================

The eighth top build changes one step of the tree stage (6296d05): each
SRAM's clock buffer, and any delay buffers ahead of it, now stand beside the
driver of the tree net that feeds it, and the buffer drives the wire to the
SRAM. Before, the buffer stood beside the SRAM (or midway to a feed more than
80 um away), so the feed net carried that wire. The seventh build's routed
tree (run record "Seventh top build", section Routed tree) showed every one of
the 14 feeds on an upper tree net, with the SRAM's buffer 23 to 125 um from
the feed's driver, and the registers below those nets at the late end of the
tree.

The partition is the one rebuilt and signed off in the seventh build
(SIGNOFF PASS at 767d1f5). The top's floorplan, scan and placement stages are
the seventh build's, whose stamps the change leaves as they were.

Tree stage and global route
---------------------------

The changed tree stage first ran as a trial, on a copy of the seventh build's
placement in a scratch folder at 3 threads beside the seventh build's ECO
route (18:21 to 18:39), and its global route after it (18:40 to 19:03), with
the scripts of 6296d05 less its comments. Those two stages are the eighth
build's: their databases were put in the build folder, with the stamps that
make writes for them, and the detailed route started from them at 19:08
(``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 route``). The flow leaves
the thread count out of its stamps; whether these two stages give the same
databases at 12 threads as at 3 was not checked.

The tree report (``6_1_cts.clock.rpt``) and the global-route report
(``6_2_grt.clock.rpt`` and the route gate's line), against the seventh build:

============================================ ================== ==================
figure                                       seventh (767d1f5)  eighth (6296d05)
============================================ ================== ==================
tree stage, placement parasitics
top registers, SS                            462.9 to 590.6 ps  456.5 to 583.6 ps
top registers' mean, SS                      497.2 ps           485.9 ps
skew / insertion over top and partition      127.7 / 590.6 ps   127.1 / 583.6 ps
flops, SS
SRAMs outside 40 to 60 ps ahead of their     6 of 14            1 of 14
drivers                                      (10.1 to 64.8 ps)  (37.2 to 59.6 ps)
levels' means, SS / FF                       -5.1 / -3.0 ps     +6.4 / +4.5 ps
packet stream pin flops from the mean, SS    -28.0 to -16.5 ps  -28.1 to -6.8 ps
packet stream pin flops from the mean, FF    -22.0 to -4.3 ps   -20.7 to -3.2 ps
clock pins over 80 ps at SS                  42, on 9 nets      53, on 8 nets
setup / hold, SS, placement parasitics       +4.7 / +23.1 ps    +3.5 / +24.9 ps
lockup latches                               2,131              2,186
hold buffers of the stage                    3,544              3,954
global route
top registers' mean, SS                      545.4 ps           535.1 ps
levels' means, SS / FF                       -15.7 / -11.2 ps   -7.1 / -6.7 ps
packet stream pin flops from the mean, SS    -43.8 to -28.6 ps  -38.1 to -9.9 ps
packet stream pin flops from the mean, FF    -37.0 to -19.0 ps  -30.4 to -5.2 ps
clock pins over 80 ps at SS                  70, on 17 nets     72, on 14 nets
worst clock slew at SS                       253.0 ps           179.1 ps
hold buffers of the stage                    1,567              918
setup / hold after repair                    -49.2 / -26.2 ps   +6.8 / -0.9 ps
overflow                                     0                  0
============================================ ================== ==================

At global route the four nets that carried SRAM wires in the seventh build
(``clknet_0_regs_root``, ``clknet_3_5_0_regs_root``,
``clknet_1_1_0_regs_root_regs`` at 253.0 ps and
``clknet_4_10__leaf_regs_root`` at 213.8 ps) are gone from the list of nets
over 80 ps, or down to 90.8 ps. The global route meets setup and misses hold
by 0.9 ps, where the seventh build's stopped at the route gate; the repair
at global route needed 918 hold buffers instead of 1,567.

What the change leaves:

- Skew over the top and partition flops at the tree stage is unchanged
  (127.1 ps); the late end moved by 7 ps. The 100 ps limit counts clock gates
  and lockup latches as well.
- The packet stream pin flops still read up to 38.1 ps ahead of the mean at
  global route (the window is 30 ps), since the register tree reads about
  40 ps later there than on the tree stage's M5 estimate, and the pin flops
  less so.
- The tree stage still adds 3,954 hold buffers, where the plan asks for a
  count in the hundreds. The stage's hold repair began at -54.8 ps on
  ``u_ingress.pin_beat[1]``, with 3,423 endpoints over.
- Nets over 80 ps at global route are now the register root (148.0 ps; its
  wire runs 147 um back west to the first buffer of the clock gates' tree),
  the last trunk buffer (110.1 ps), a repair buffer's net along the channel
  north of the eastern partitions (``net3527``, 179.1 ps, eight leaf buffers
  over 132 um) and upper nets of the registers' tree. On the tree stage's
  estimate the registers of that channel are the late end of the tree (leaf
  inputs up to 143 ps of slew, registers up to 583.6 ps).

Detailed route
--------------

The detailed route ran from 19:08 to 20:48 (``make -f flow/flow.mk
LEVEL=hopea_pwe THREADS=12 route`` at 6296d05), from the installed global
route:

===== ========= ========== ==========
pass  markers   elapsed    seventh
===== ========= ========== ==========
0     27,194    23.6 min   29,261
1     5,737     31.4 min   6,567
2     4,443     21.0 min   5,562
3     206       15.2 min   759
4     32        4.8 min    377
5     21        1.2 min    196
===== ========= ========== ==========

It took 1 h 37 min of routing (16.0 h of CPU time, at most 31.3 GB) and left
21 markers for the ECO, which routes their nets again (14 nets).

Routed tree
~~~~~~~~~~~

The same diagnostic read as in the seventh build (run record "Seventh top
build", section Routed tree), on this route's extracted parasitics at SS:

============================================ ================== ==================
figure                                       seventh            eighth
============================================ ================== ==================
top registers (gates and latches included)   342.9 to 594.8 ps  355.5 to 593.9 ps
mean                                         478.2 ps           476.9 ps
clock gates' tree, latest register           594.8 ps           538.3 ps
registers' tree, latest register             579.4 ps           593.9 ps
============================================ ================== ==================

The clock gates' tree lost its late end (its branch between the SRAM stripes
now ends at 538.3 ps). The late end is now one branch of the registers' tree:
from the centre it runs south through the gaps between partitions 3 and 4
and between 4 and 5, to a repeater of the tree builder (``wire3527``, input
at 471.3 ps with 113 ps of slew), which drives eight leaf buffers strung over
132 um along the channel north of partitions 6 and 7 (x = 469 to 597 um).
The far leaves' inputs see 161 to 176 ps of slew, and their 265 registers
arrive at 532.7 to 593.9 ps.

.. image:: images/hopea_pwe_eighth_route_clock.png
   :alt: eighth top build after detailed routing, clock buffers and clock wires alone

The picture shows the routed database's clock buffers and wires alone
(``scripts/clock_picture.tcl`` on ``6_3_route.odb``, with the final report's
display options). Clock wires fill the west half; east of the SRAM stripes
they run only along the channel north of the partitions, where the
registers' tree reaches its registers along one long string.

ECO
---

The ECO stage (``make -f flow/flow.mk LEVEL=hopea_pwe THREADS=12 eco``,
from 20:48) read the route's parasitics::

    eco: extracted SS setup -13.8 ps, hold 7.1 ps
    eco: extracted FF setup 115.6 ps, hold -19.3 ps
    clock eco: 87 port registers, 36 moved behind 17 delay chains
    clock eco: 68 pins over 55 ps at SS on 11 nets, 14 twin drivers
    eco: 14 slew buffers
    eco: repaired SS setup 4.1 ps, hold 24.1 ps
    eco: repaired FF setup 132.4 ps, hold -5.8 ps
    eco: 1483 cells added, 50 resized
    eco: 2964 nets to route again

Setup on the route's parasitics missed by 13.8 ps (seventh: 59.4 ps) and hold
at FF by 19.3 ps (20.3 ps). After the clock part, the hold repair found 1,035
endpoints over, the worst at -33.6 ps on a scan input
(``u_pw_check.passed_seen``), and ended at -5.8 ps with 1,384 hold buffers
(``RSZ-0064``, unable to repair all hold checks within margin): the worst
left is ``u_ingress.pin_beat[16]``, a packet stream pin flop, whose input
budget counts from the reference register's clock, with 16.7 ps in all. The
repaired figures read the new clock nets without parasitics until they are
routed.

The ECO route's first session stopped at its start on a pin without an
access point (DRT-1231, ``port_rdata_q[4][11]$_DFF_P_/SE``). The second,
with that cell's nets open, left 6,330 markers after its first pass and
2,458 after its second (seventh build: 8,518 and 3,054), and stopped at
21:57, halfway through its third pass, on
``u_ingress.u_skid.head[29]$_DFFE_PP_/D``. The third session began at 21:58,
left 6,402 and 2,475 markers after its first two passes, and stopped at
23:05 in its third on ``u_pw_check.line_entry[1][162]$_DFFE_PP_/SE``. The
fourth session ended with the working session that ran it (23:33, after its
first pass, 6,446 markers), and a fifth was stopped after three minutes for
the change below.

Every pin that has stopped an ECO route in the seventh and eighth builds
(five so far) belongs to a scan flop (SDFHx1) within 6 um of a macro's edge (cell origins):

=========================================== ============== ==========================
pin                                         at (um)        beside
=========================================== ============== ==========================
``port_rdata_q[7][11]$_DFF_P_/SE``          158.4, 131.0   north edge of the
(seventh)                                                  partitions (y = 125.0)
``u_pw_check.u_answer.storage[0][4]``       132.6, 204.1   south-west corner of
``$_DFFE_PP_/SE`` (seventh)                                ``u_vc_lookup``'s SRAM
                                                           (134.1, 209.0)
``port_rdata_q[4][11]$_DFF_P_/SE``          171.3, 128.5   north edge of the
(eighth)                                                   partitions
``u_ingress.u_skid.head[29]$_DFFE_PP_/D``   132.5, 253.3   west edge of
(eighth)                                                   ``u_vc_lookup``'s SRAM
                                                           (x = 134.1, up to 251.0)
``u_pw_check.line_entry[1][162]``           76.7, 256.5    north-west corner of
``$_DFFE_PP_/SE`` (eighth)                                 ``u_pw_check``'s SRAM
                                                           (80.8, 251.1), top row
=========================================== ============== ==========================

Each stop costs the session's route so far (up to an hour).

Cause of the stops
------------------

The router's source (OpenROAD's detailed router, the routine that sets up a
routing window's pins) raises DRT-1231 when a wire of the net ends on a pin's
shape inside the window while none of that pin's access points lie inside
it. Read with a diagnostic in the route stage's database
(``6_3_route.odb``):

- the SE, SI and D pins of SDFHx1 have a bar on M2 (1.0 um long for SE),
  joined to M1 by a via at each end, as do pins of 72 masters of the libraries
  in all (SE of the other scan flops, CLK of the clock gates, the set and
  reset of DFFASRHQNx1, among others); in this design they are on 10,275
  SDFHx1, 541 ICGx4 and 4 DFFASRHQNx1 cells; the pin access stored in the
  database lists access points on that bar every 36 nm along the M3 tracks,
  and on the M1 stubs;
- on ``port_rdata_q[4][11]$_DFF_P_/SE`` the net's M2 wire from the west ends
  at x = 171.570 um on the bar (which begins at 171.553), off the access
  points' grid, and the net reaches the pin's east end by a via from M3 at
  172.521: the route stage used the pin's bar as a link between two of its
  own wires. A routing window whose west boundary falls between the two ends
  holds the first and none of the access points;
- over the whole database, 52 of the 18,972 routed nets on pins with M2
  shapes have an M2 wire point on such a shape that is neither a via nor one
  of the pin's access points (at 28 SI, 20 SE and 6 D pins). All five
  stopped pins' nets are among them: the three of this build in this
  database, and the seventh build's two among the 50 of 18,994 found the
  same way in its own route database.

The ECO stage now opens these nets between the repair and the route
(``flow/eco_pin_wires.py``, 100cb31): the ECO route connects them again from
their guides, with the others that the repair opened. On a copy of the route
database it opened the 52 nets, and none when run a second time; on a
database without wires (the global route's) it stops with an error. The
retry of the ECO route script (the stopped cell's nets opened, a fresh
session) stays in place behind it.

ECO stage with the pin wire step, and final stage
-------------------------------------------------

The ECO stage ran again in full with the step (``make ... eco`` at 12
threads, from 23:58): the repair gave the same figures as before (setup
+4.1 ps at SS, hold -5.8 ps at FF, 1,483 cells, 50 resized, 2,964 nets to
route again), and the step then opened 49 more nets in the repaired database
(``6_4_eco_pin_wires.log``: 18,366 routed nets on pins with M2 shapes). The
ECO route ran in one session, without a stop, in 1 h 29 min at 12 threads
(peak 31.0 GB); markers after each pass:

====== ====== ====== ====== ====== ====== ====== ====== ====== ======
pass 0 1      2      3      4      5      6      7      8      9
====== ====== ====== ====== ====== ====== ====== ====== ====== ======
6,905  2,496  2,375  140    58     20     17     17     1      0
====== ====== ====== ====== ====== ====== ====== ====== ====== ======

On its extracted parasitics (the route script's closing report)::

    eco: routed SS setup -34.3 ps, hold 24.1 ps
    eco: routed FF setup 104.0 ps, hold 1.6 ps
    tns max -1054.3

and no slew or capacitance miss at SS. Setup at SS lost 38.4 ps against the
repair's estimate, which read the new clock nets (twins, delay chains)
without parasitics.

The first ``make gds report`` after the ECO ran the ECO stage again (its
stamp read different inputs, for a reason not found: every input's content
and every setting were the same as at 23:58, and the stamp has read the
same hash since). It was stopped after 11 minutes, before its route wrote
anything; the stamp kept its hash and took a date before the ECO's
database, and the final stage and reports then ran (01:48 to 01:56). Final
stage, on its own parasitics (``flow/report.tcl``; excerpts in
``hopea_pwe_eighth_build_excerpts.txt``):

============================ ============== ==============
figure                       fifth build    eighth build
============================ ============== ==============
setup, func, SS              -23.9 ps       -32.3 ps
hold, func, FF               +5.1 ps        -4.7 ps
hold, shift, FF              +9.3 ps        -0.1 ps
setup, func, FF              +39.5 ps       +39.5 ps
utilisation (level figures)  53.9% (sign-   53.5%
                             off's count)
ECO route markers            1              0
============================ ============== ==============

The worst setup path is the packet stream's, as in the fifth build:
``pkt_data[31]`` to ``u_ingress.pin_beat[31]``, whose budget counts from a
register clocked at 521.8 ps at SS while the pin flop's clock arrives at
442.9 ps, 78.9 ps before it, and whose input passes seven hold buffers
(about 190 ps at SS) that the hold repairs put there for FF. The worst hold
miss at FF is the same stream's ``pin_valid`` (-4.7 ps). These are items 1
and 6 of the closure plan: the pin flops' clock, against the budget's
reference, differs between SS and FF.

.. image:: images/hopea_pwe_final8.png

.. image:: images/hopea_pwe_final8_clock.png

Sign-off
--------

``signoff run signoff/hopea_pwe.toml -j 10 --record`` ran on this layout at
9e76a14, from 01:56 to 03:27, with the fifth build's pending rows still in
place. Its lines::

    PASS  lock, size, design, structure, bench, coverage, equiv, rtl, gatesim,
          mutants, crossings, placement, grid, parasitics, corners, power,
          lvs, drc, constrained, exceptions, sdc, macros, levels
    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS, pending/slew/shift/SS: nothing fails under the pending row: remove the row
    FAIL  slack        39 of 42 items passed
            fail hold/func/FF: -0.00472 ns (at least 0), pkt_valid to u_ingress.pin_valid$_SDFF_PN0_/D; 6 of 25726 endpoints miss, by 0.0148 ns in all
            fail hold/shift/FF: -0.004057 ns (at least 0), pkt_valid to u_ingress.pin_valid$_SDFF_PN0_/D; 6 of 25716 endpoints miss, by 0.01413 ns in all
            fail setup/func/SS: -0.032259 ns (at least 0), pkt_data[31] to u_ingress.pin_beat[31]$_DFF_P_/D; 63 of 25816 endpoints miss, by 0.9451 ns in all
    FAIL  clocks       16 of 19 items passed
            fail pending/port_skew/func/SS/core_clk, pending/slew/func/TT, pending/slew/shift/TT: nothing fails under the pending row: remove the row
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.0923 % (at most 1.75), 14.6 mV at clkbuf_leaf_19_regs_root (94.878, 202.23)
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M3: nothing fails under the pending row: remove the row
    FAIL  goals        4 of 5 items passed
            fail pending/die_area_um2: nothing fails under the pending row: remove the row
    SIGNOFF FAIL hopea_pwe (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical, goals

Figures from its report: setup -32.3 ps at SS, +36.9 ps at TT and +39.5 ps at
FF (output paths at TT and FF); hold +24.2, +11.2 and -4.7 ps; port register
skew 29.6 ps against 44.5 ps; clock slew at TT at most 47.5 ps against 60 ps;
clock skew 262.3 ps and latency 486.9 ps at SS by the sign-off's count; IR
drop 14.6 mV (2.09%); die area 1.6139e+05 um2 in its figures (at most
161,400). The fifth build's misses in port skew, clock slew, data slew,
routing and die area are gone, and their rows with them.

What fails, and why:

- setup at SS and hold at FF on the packet stream pin flops (items 1 and 6
  of the closure plan), as read in the final stage above;
- static IR drop: the worst instance is a leaf buffer of the clock gates'
  tree (``clkbuf_leaf_19_regs_root``) on the VDD rail at y = 202.23 um, the
  top rail of the row just below ``u_pw_check``'s SRAM (south edge 204.3 um,
  power-grid halo 2 um). Read in the sign-off's current file, that rail has
  no M2 to M3 via between x = 77.1 and 117.7 um, where the VDD rail one row
  lower (y = 201.69 um) has one every 2.7 um: the core grid's straps end at
  the halo, and the rail is fed from its two ends over 40.6 um. The fifth
  build's 0.79% had no large cell on such a rail. Not fixed here: it needs
  a new placement (cells kept off the rows under each SRAM's halo, or the
  core grid's vias carried to them).

Own checks on the same layout (own logs, 01:56 to 02:56, beside the
sign-off):

=================== ======= ================================================
check               result  figures
=================== ======= ================================================
flat_timing         FAIL    core_clk skew 278.4 ps and insertion 650.8 ps at
                            SS (latest a lockup latch, earliest a clock
                            gate); skew 226.0 ps at FF; 11 of 16 SRAM clock
                            pins outside their window at SS, 13 at FF;
                            setup -32.3 ps at SS, hold -4.7 ps at FF; pclk
                            skew 18.0 ps on every port
lane_report         PASS    worst 46.8 ps at SS, 32.3 ps at FF (txd1[14]
                            falling), against 70 ps
reset_xcheck        PASS    35 control outputs, 11,000 samples
scan_shift          PASS
level_figures       PASS    top: utilisation 53.5% (54%), SLVT 13.6%
                            (7,788 of 57,155 cells), channels 10.0 um;
                            partition: 56.7% (58%), SLVT 11.5%
=================== ======= ================================================

Flat, over the registers and clock gates of both levels at SS: top
registers 387.6 to 650.8 ps, partition registers 486.1 to 527.4 ps, top
clock gates 372.4 to 473.0 ps, partition clock gates 426.1 to 466.9 ps (the
fifth build: skew 308.9 ps, insertion 670.6 ps).

The pending rows now hold this run's four misses and the flat check's. A
sign-off run of the failing checks alone (``--only
slack,clocks,electrical,routing,goals,ir -j 12`` at 09f34d4, out folder of
its own, 03:33 to 04:28) read them as open: electrical, clocks and routing
PASS, slack and ir OPEN under their rows. Its goals check ended ERROR, since
a run without the bench and size checks measures none of the goals' figures;
in the full run above the goals passed apart from the removed row.

Power grid beside the SRAMs, after this build
---------------------------------------------

The IR miss was read further in the power grid stage's database of this
build (``3_pdn.odb``), by counting, for the row nearest each SRAM's south
and north edge, the M2 to M3 cuts of the grid's via stacks on its rail over
the SRAM's width. Nine rails have a stretch over 5.4 um without a cut: the
south rail under ``u_pw_check``'s SRAM (y = 202.23 um, 40.5 um, the rail of
the sign-off's worst instance) and the south rails under the eight bank
SRAMs (y = 164.97 um, 21.6 to 24.3 um). The stage's log shows why: pdngen
removed 63 via stacks between M2 and M5 on those rails (PDN-0195), since the
rows stop 2 um from each SRAM (the floorplan's keep-out) and the memories
grid's halo, also 2 um, cut the core grid's M5 straps right at the rail.

With the halo at 1 um on the south and north edges (2 um kept on the west
and east, where the SRAMs' pins are), the same floorplan's grid has a cut at
least every 2.7 um on every such rail and no PDN-0195 warning (scratch run
of the stage's scripts on this build's floorplan). The grid stage now runs a
check after the grid (``flow/pdn_rails.tcl``, in a session of its own, top
only) that stops the stage when such a rail has a stretch over 5.4 um
without a cut: it fails on this build's grid (the nine rails) and passes on
the new one. The change is not yet on a routed layout: the next top build
starts from the grid stage, and its sign-off will show the drop.

Next build, to global route
---------------------------

The next top build started from the grid stage with the scripts of 2656e9c
(``make ... 6_2_grt.odb`` at 8 threads, 04:28 to 04:58), in the build
folder; the eighth build's databases were copied aside first. Its grid check
passed (every rail beside the 14 SRAMs has a cut at least every 5.4 um).
Its placed netlist is the eighth build's byte for byte, and its tree stage's
reports (``6_1_cts.clock.rpt``, ``6_1_cts.cts.rpt``) are the same as the
eighth build's 3-thread trial's, with 3,954 hold buffers. Global route, on
the new grid: setup +8.7 ps, hold -6.9 ps after repair (eighth: +6.8 /
-0.9 ps), no overflow; top registers' mean 535.2 ps at SS, levels -7.3 /
-6.8 ps, packet stream pin flops -38.3 to -7.1 ps at SS and -30.5 to
-1.6 ps at FF, the same 72 clock pins over 80 ps. Its detailed route had not
started at the time of this text.

Trial: tree nets split by slew
------------------------------

A trial of the next step ran on a copy of the same placement at 3 threads
beside the detailed route (scratch folder, not a build of record): after the
tree stage's leaf split, each net of the tree builder whose clock-buffer
loads read over 60 ps at SS was split among twins of its driver, with the
ECO's own procedure (14 nets, 20 twins, among them ``net3527`` with 148.4 ps
and three twins).

============================================ ================== ==================
figure                                       eighth             trial
============================================ ================== ==================
tree stage, placement parasitics
skew / insertion over top and partition      127.1 / 583.6 ps   112.9 / 567.4 ps
flops, SS
clock pins over 80 ps at SS                  53, on 8 nets      28, on 9 nets
worst clock slew at SS                       148.4 ps           114.9 ps
hold buffers of the stage                    3,954              3,996
global route
levels' means, SS / FF                       -7.1 / -6.7 ps     -24.7 / -23.2 ps
packet stream pin flops from the mean, SS    -38.1 to -9.9 ps   -42.4 to -14.9 ps
clock pins over 80 ps at SS                  72, on 14 nets     65, on 16 nets
worst clock slew at SS                       179.1 ps           223.2 ps (register
                                                                root)
hold buffers of the stage                    918                1,648
setup / hold after repair                    +6.8 / -0.9 ps     -11.2 / -37.5 ps
============================================ ================== ==================

The split takes 14 ps of skew and 16 ps of insertion off on the tree stage's
estimate, but at global route the levels drift apart by 25 ps and hold misses
by 37.5 ps, beyond the route gate's 30 ps: the twins lengthen the nets above
them (three level-3 nets now read 87 to 103 ps), and the estimate, which
reads wires at M5 without detours, does not predict where the global route
puts them. It is not taken. The tree stage's balance steps judge every change
on that estimate; the eighth build's own drift between the two (top
registers' mean 485.9 ps on the estimate, 535.1 ps at global route) is of the
same kind.

Trial: balance steps on global-route parasitics
-----------------------------------------------

A second trial (scratch folder, 3 threads, not a build of record) ran the
eighth build's tree stage with a global route after the tree builder, and
every balance step after it (late branches, register balance, SRAM feeds,
trunk, pin flops, lockup latches) reading global-route parasitics, each step's
changes routed again incrementally; the stage's closing repair stayed on the
placement estimate. On global-route parasitics the tree builder's result
read 482.2 to 623.7 ps at SS (top registers, before the SRAMs), where the
estimate had read 443.9 to 580.2 ps; the balance steps moved 7 of 15 late
branches and no late register, and the stage ended at 145.3 ps of skew and
622.8 ps of insertion over the top and partition flops. Its hold repair
added 6,107 buffers, and the global-route stage after it stopped on overflow
(10 in all, on M4 to M7). It is not taken.

What the two trials show: the late end of the tree is already in the tree
builder's result, at 580 to 624 ps, before any step of the script, and the
script's balance steps, which move registers or pad early leaves within
fixed distances, do not bring it in on either estimate.

Trial: obstruction-aware tree on the eighth build's script
----------------------------------------------------------

The seventh build's obstruction-aware trial (run record "Seventh top build")
was run again with the eighth build's script, less ``-no_obstruction_aware``
(scratch folder, 3 threads, not a build of record), to see whether the SRAM
wires had caused its slews at global route:

============================================ ================== ==================
figure                                       eighth             trial
============================================ ================== ==================
tree stage, placement parasitics
skew / insertion over top and partition      127.1 / 583.6 ps   103.3 / 559.1 ps
flops, SS
late branches moved                          0 of 8             34 of 42
lockup latches / tree hold buffers           2,186 / 3,954      2,646 / 4,066
global route
levels' means, SS / FF                       -7.1 / -6.7 ps     -6.1 / -6.2 ps
packet stream pin flops from the mean, SS    -38.1 to -9.9 ps   -36.2 to -20.0 ps
clock pins over 80 ps at SS                  72, on 14 nets     182, on 25 nets
worst clock slew at SS                       179.1 ps           225.1 ps
hold buffers of the stage                    918                1,556
setup / hold after repair                    +6.8 / -0.9 ps     -50.9 / -23.1 ps
============================================ ================== ==================

The obstruction-aware builder again takes about 24 ps of skew and insertion
off on the tree stage's estimate and again breaks at global route: its
repeaters' nets (``net3527`` to ``net3530``, 82 to 181 ps) and leaf nets of
the registers' tree (up to 225.1 ps) read far slower there, and setup misses
by 50.9 ps. The SRAM wires were not the cause. It is not taken.

A last trial split only the three nets over 100 ps on the same estimate
(``net3527`` and two level-4 nets of the registers' tree, 4 twins; scratch
folder, not of record). The twins of ``net3527``'s repeater stand at their
runs' centres along the channel, so the level-4 net above them grew to
reach them and read 275.8 ps at the tree stage, with skew 148.6 ps and
insertion 603.1 ps; its global route was stopped unread. A twin at its run's
centre moves the long wire to the net above, which for an upper tree net is
itself a tree net; the channel's string needs repeaters between the driver
and the runs instead.

==============================
Hopea-PWE integration notes
==============================

Hopea-PWE is delivered as one hard block, ``hopea_pwe``, of 625.266 x 258.39 um
(161,562 um2, 949 core rows) in ASAP7, which misses the die-area goal of
161,400 um2. The flow's scripts freeze the outline for the next build at 948
core rows, a die of 625.266 x 258.12 um (161,394 um2), but no routed layout has
that outline yet. The block contains the 14 SRAMs and eight placements of the
hardened partition ``pwe_port`` (66.636 x 116.37 um), which stand in one row
along the south edge at y = 8.64 um with channels of about 10 um between them.
The chip sees only the ports of ``hopea_pwe``. Function, register map and port
behaviour are given in the Hopea-PWE specification and the Hopea-PWE interface,
and the lane timing in the Hopea-PWE lane timing data sheet.

The layout of record is the fifth top build, on the fourth routed partition of
commit 9dd0bb2 (runs: Fifth top build, and Fourth routed pwe_port). Positions
and layers below are read from that layout. The block is not signed off, and
the open items that concern integration are listed at the end.

Pins
====

Every signal pin sits on the die edge. The north and south pins are M5 shapes
of 0.024 x 0.288 um and the west pins M4 shapes of 0.288 x 0.024 um, each on a
routing track. The east edge has no pin. Positions are pin centres, which lie
at y = 258.246 um on the north edge, y = 0.144 um on the south edge and x =
0.144 um on the west edge.

===== ===== ============================================= ======================
Edge  Layer Pins, from west or from south                 Position (um)
===== ===== ============================================= ======================
north M5    ``pkt_valid``, ``pkt_ready``, ``pkt_sop``,    x = 11.100 to 40.428
            ``pkt_eop``, ``pkt_bcnt``, ``pkt_pw``
north M5    ``pkt_data``                                  x = 42.684 to 184.812
south M5    lane N and ``pclkN``, N = 0 to 7              table below
west  M4    ``scan_in``                                   y = 131.004 to 146.508
west  M4    ``scan_out``                                  y = 147.420 to 162.924
west  M4    ``scan_en``, ``scan_mode``, ``core_clk``,     y = 163.836 to 168.396
            ``rst_n``, ``hclk``, ``ahb_hresetn``
west  M4    ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, y = 169.308 to 190.284
            ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``
west  M4    ``ahb_hwdata``                                y = 191.196 to 219.468
west  M4    ``ahb_hreadyout``, ``ahb_hresp``,             y = 220.380 to 250.476
            ``ahb_hrdata``
===== ===== ============================================= ======================

Bus bits follow in ascending order from bit 0, the packet pins 2.256 um apart
and the west pins 0.912 um apart. Each lane's 20 pins stand 0.912 um apart in
the order ``txdN[15]`` to ``txdN[8]``, ``txsocN``, ``txcN``, ``pclkN``,
``txparN``, ``txdN[7]`` to ``txdN[0]``, each straight under the partition pin
that drives it.

==== ============ ======== ========= ===========
Port ``txdN[15]`` ``txcN`` ``pclkN`` ``txdN[0]``
==== ============ ======== ========= ===========
0    34.812       43.020   43.932    52.140
1    111.420      119.628  120.540   128.748
2    188.076      196.284  197.196   205.404
3    264.732      272.940  273.852   282.060
4    341.340      349.548  350.460   358.668
5    417.996      426.204  427.116   435.324
6    494.604      502.812  503.724   511.932
7    571.260      579.468  580.380   588.588
==== ============ ======== ========= ===========

The positions are x in um. The constraints assume a BUFx4_ASAP7_75t_R driver on
every input and a 5 fF load on every output.

============= =============================================================
Interface     Budget at the pins
============= =============================================================
Packet stream 578 ps input delay and 578 ps output delay (``pkt_ready``)
              against core_clk. The chip's channel has no retiming stage.
AHB-Lite      2.0 ns input and output delay against hclk.
Lanes         Every line within 70 ps of its ``txcN`` edge, on both edges,
              at SS and FF.
Scan ports    30% of the period on each side against the chain's clock: 267
              ps on core_clk, 1.2 ns on hclk and 960 ps on pclkN in func
              mode, 3 ns in shift.
Resets        ``rst_n`` and ``ahb_hresetn`` reach every synchroniser within
              1.6 ns of the pin. Hold is not checked, since assertion is
              asynchronous.
============= =============================================================

Every packet stream and AHB-Lite input has a flop behind it, and every output
comes from a flop except the lane outputs, which come from the XOR of the lane
cluster through the output buffer of the partition and a port buffer of the
top.

Clocks
======

======== ======================== ====== =============================================
Clock    Pin                      Period Tree inside the block
======== ======================== ====== =============================================
core_clk west, M4, y = 165.660 um 889 ps one buffered chain from the pin to the middle
                                         of the partitions' north edges, then a trunk
                                         to the eight partition pins and the register
                                         tree, which also clocks the SRAMs
hclk     west, M4, y = 167.484 um 4 ns   a small tree on the west side
pclkN    south, M5, in lane N     3.2 ns a wire to the partition pin, then the tree of
                                         the partition
txcN     south, M5, in lane N     3.2 ns an output, forwarded from pclkN through the
                                         lane cluster
======== ======================== ====== =============================================

In shift mode every clock runs at 10 ns. The clocks are asynchronous to each
other, and the domains meet only at synchronisers, whose paths are bounded to
one core cycle.

The port budgets of core_clk and hclk count from one reference register, the
one nearest the mean clock arrival of the block's registers
(``at_mean_arrival`` in the SDC procedures of the sign-off command). The chip
tree must therefore balance its packet stream registers against the core_clk
arrival at that register, and its AHB-Lite master against the hclk arrival, not
against the block's pins. pclkN needs no balancing against any other clock,
because the framer captures the lane on ``txcN`` and the pclk domains meet the
rest of the block only through synchronisers. The chip must deliver each pclkN
to its own pin beside lane N. A pclk may start after the rest of the block or
stop during traffic, and the other ports are not affected.

The figures below are times in ps after the clock edge at the block's pin.

======================================= ============== ============== =================
Figure                                  SS             FF             Run
======================================= ============== ============== =================
core_clk reference of the port budgets  526.6          383.9          Fifth top build
core_clk at the top registers, latest   670.6          506.1          Fifth top build
core_clk skew over both levels (flat)   308.9          232.1          Fifth top build
core_clk at the partition pins          not measured   not measured   Fifth top build
core_clk at partition registers (flat)  530.1 to 572.6 388.4 to 421.2 Fifth top build
core_clk inside the partition, from its 157.5 to 192.4 101.0 to 127.6 Fourth routed
pin                                                                   pwe_port
hclk at the registers, latest           104.5          66.8           Fifth top build
hclk skew                               6.2            4.7            Fifth top build
pclkN at the registers, latest (flat)   108.4 to 109.2 67.6 to 68.2   Fifth top build
pclkN skew, every port (flat)           18.0 to 18.1   11.8 to 11.9   Fifth top build
pclk inside the partition, from its pin 88.1 to 106.1  54.3 to 66.0   Fourth routed
                                                                      pwe_port
txcN rising edge, early to late         195.7 to 240.6 118.6 to 144.3 Hopea-PWE lane
                                                                      timing data sheet
txcN falling edge, early to late        200.3 to 248.0 118.5 to 143.6 Hopea-PWE lane
                                                                      timing data sheet
======================================= ============== ============== =================

The reference is the arrival that the sign-off's timing gives the register
picked by ``at_mean_arrival``, and it equals the mean over the top's registers
at both corners. At FF that register is ``u_pw_check.u_data.storage[3][46]``.
At SS it is the lockup latch ``lockup_u_pw_check_u_data_storage_1__4_``, whose
late clock comes 39 ps after the mean (runs: Fifth top build, section
Sign-off), which is why setup on the packet stream pins misses at SS.

Skew over both levels counts every register and clock gate of the flat design.
The top's clock gates are its earliest pins (from 361.7 ps at SS), and its
latest pin, a lockup latch among the top registers, sets the insertion. The
figures inside the partition run from its insertion less its skew to its
insertion, as its final reports give them. The core_clk arrival at the
partition pins has not been measured on the fifth build. The specification asks
for at most 100 ps of core_clk skew over all levels, 80 ps of pclk skew per
port and 595 ps of insertion, so core_clk skew at both corners and its
insertion at SS miss on this layout, while pclk passes on every port. The SRAM
clock pins must lead the registers that drive them by 40 to 60 ps, and 15 of
the 16 pins miss that window at SS or FF (11 at each corner).

Resets
======

Both resets are active low and asynchronous. Each is asserted at once and
released inside the block through a two-flop synchroniser per clock domain, so
the chip need not align the release to any clock. core_clk and hclk must run
while ``rst_n`` is low, because the minimum lengths count their edges. A pclk
that is stopped during reset is covered by the partition's pclk flag.

=============== =========== ========================================================
Reset           Minimum low Effect
=============== =========== ========================================================
``rst_n``       12 ns       The whole block. The top registers its core_clk reset
                            once and passes it to each partition as ``core_rst_n``.
                            Each partition synchronises ``rst_n`` to its own pclk.
                            The hclk side takes ``rst_n`` AND ``ahb_hresetn``. After
                            the release the tables are cleared for 256 core cycles,
                            ``pkt_ready`` rises within 270 core cycles (240 ns), and
                            every AHB access answers ERROR until STATUS bit 0 is
                            set, within 250 ns.
``ahb_hresetn`` 16 ns       The hclk side of the AHB bridge only. Tables, counters
                            and traffic are not affected. A transfer in flight gets
                            an ERROR response.
=============== =========== ========================================================

The minimum lengths are derived in the Hopea-PWE specification, section Resets.
After ``rst_n`` the host must program the PW entries, the VC tables and maps,
every queue limit and each VC's header and GCRA increment before traffic is
sent, since their reset values accept no cell.

Scan and test
=============

Scan flops replace the flops after synthesis, and the chains are built per
clock domain and stitched by placement. Clock gates take ``scan_en`` as test
enable.

============= ======================================= ==== =====
Pin           Use                                     func shift
============= ======================================= ==== =====
``scan_en``   shift enable                            0    1
``scan_mode`` holds every synchronised reset inactive 0    1
============= ======================================= ==== =====

A pulse on ``rst_n`` with ``scan_mode`` at 1 still clears the synchroniser
flops, so ``scan_mode`` must stay at 1 for two edges of every clock after
``rst_n`` rises.

================== ======== ===================================== ========= ==============
Chain              Clock    Content                               Top flops Lockup latches
================== ======== ===================================== ========= ==============
0                  core_clk top core_clk flops                    5,305     1,613
1                  hclk     top hclk flops                        90        4
2 + 2n, n = 0 to 7 core_clk partition n core_clk flops, then top  610       76 to 196
                            core_clk flops towards the west edge
3 + 2n, n = 0 to 7 pclkN    partition n pclk flops, 19 of them on 0         0
                            the falling edge
================== ======== ===================================== ========= ==============

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The table counts the top's
own scan flops and lockup latches on each chain of the fifth build's final
netlist, 10,275 flops and 2,577 latches in all. The fifth build has 18 chains of
50,595 scan flops, which leaves 40,320 in the partitions, 5,040 in each, and
every chain shifts in the scan shift check on its final netlists (runs: Fifth
top build). How a partition's flops divide between its two chains has not been
counted on the fifth build. In the second top build a partition's pclk chain
held 341 flops (runs: Second top build). In a pclk chain a falling-edge flop
followed by a rising-edge flop passes its bit on in the same cycle, so the
chain's latency is shorter than its flop count.

Supply
======

VDD and VSS are pins on M9, where the chip grid connects. Each has 58 vertical
straps 1.6 um wide at 10.8 um pitch, centred at x = 8.28 + 10.8 k um for VDD
and x = 5.08 + 10.8 k um for VSS (k = 0 to 57). They run from y = 1.071 um to
257.48 um (VDD) and 257.319 um (VSS).

====== ================================ =================================
Layer  Straps                           Level
====== ================================ =================================
M1, M2 0.018 um rails on the cell rows, both
       0.54 um pitch
M5     0.12 um, 2.7 um pitch at the top both
       and 5.4 um in the partition
M6     0.288 um, 5.4 um pitch           both, the partition's supply pins
M7     0.544 um, 5.4 um pitch, and 10.8 top
       um over the partitions
M8, M9 1.6 um, 10.8 um pitch            top
====== ================================ =================================

Each SRAM brings its supply on M4 rails, which M5 straps at 2.7 um pitch over
the macro join to the top's M6. The top's grid adds a second set of M5 straps
halfway between the first, so that the rails of the top's cell area reach a via
stack every 2.7 um. The fifth build is the first layout of record with them.

The static IR drop may be at most 2.5% of VDD per rail, shared as 0.75% inside
a partition and 1.75% at the top, because a partition's drop adds to that of
the top grid feeding it. The analysis counts each SRAM at the power of its
Liberty view plus 4 mW for each 256x128 bank and 2 mW for each other SRAM,
94.3 mW for the 14 SRAMs, of which 44 mW is the allowance.

========= ================================================ ===========================
Level     Static IR drop                                   Run
========= ================================================ ===========================
partition 0.28% (1.99 mV), against 0.75%                   Fourth routed pwe_port
top       0.79% (5.52 mV) on VSS and 0.69% (4.86 mV) on    Fifth top build
          VDD, against 1.75%, both worst at the queue
          register file ``u_buf_mgr.g_qs[0].u_rf.u_macro``
========= ================================================ ===========================

The block draws 156.9 mW at the workload, 5.43 mW of it in each partition and
94.3 mW in the SRAMs, with the SRAMs counted only as far as their views and the
allowance above state (runs: Fifth top build).

Routing and keep-outs
=====================

The top routes signals on M2 to M7 and clock nets on M4 to M7, and carries its
supply on M8 and M9. The partitions route M2 to M6 and carry supply up to M6.
Over each partition the top lays M7 straps that join its M8 to the partition's
M6, and the top's own M7 signals run between them. Every metal layer from M1 to
M9 is used, and no routing resource over the block is set aside for the chip.

The core stands 1.08 um inside the die on every side. Every SRAM has a 2 um
halo without cells. The lane port buffers (BUFx4f_ASAP7_75t_SL) stand fixed in
the bottom row straight under each partition pin, and their nets are
do-not-touch. No keep-out around the block is defined.

SRAMs
=====

The SRAMs are the kit's fake macros. Their placements in the layout of record
are given below as DEF locations (lower left corner) and orientations. The PW
table is mirrored so that its read data faces the packet pins.

=================================================== ================== ==================== ======
Instance                                            Macro              Location (um)        Orient
=================================================== ================== ==================== ======
``u_buf_mgr.g_group[g].g_stripe[s].u_bank.u_macro`` fakeram_256x128    (203.760 + 30.72 k,  N
                                                                       167.328), k = 4g + s
``u_buf_mgr.g_link[0].u_link.u_macro``              fakeram7_256x32    (171.360, 209.328)   N
``u_buf_mgr.g_link[1].u_link.u_macro``              fakeram7_256x32    (171.360, 162.288)   N
``u_buf_mgr.g_qs[0].u_rf.u_macro``                  fakeregfile_128x64 (153.024, 217.728)   N
``u_buf_mgr.g_qs[1].u_rf.u_macro``                  fakeregfile_128x64 (153.024, 179.088)   N
``u_vc_lookup.u_vc_table.u_macro``                  fakeram7_256x34    (134.112, 209.328)   N
``u_pw_check.u_table.u_macro``                      fakeram7_64x256    (80.832, 204.504)    FS
=================================================== ================== ==================== ======

Each macro has one typical timing view (218 ps clock to output, 50 ps setup and
hold), which the constraints derate by 10% for SS and FF. Every figure that
depends on an SRAM path is therefore an estimate until real views replace them.
The kit has no layout for these macros, so they are empty cells in the top's
GDS and must be replaced by the chip's own macros at the positions above.

Hand-off views
==============

``make handoff`` copies the views of both levels into ``build/handoff`` from
the build folders that ``make signoff`` leaves, and writes ``MANIFEST`` with
the SHA-256 and source of every file. It fails when an input is missing or a
source changes while it is copied. ``PORT``, ``TOP`` and ``HANDOFF_OUT`` select
other folders, for example a saved layout. Nothing of the hand-off is
committed.

The top's GDS stage already merges the partition's stream (``MACRO_GDS`` in the
flow), so the top's ``6_final.gds`` is handed off as it is. Before that,
KLayout checks that the ``pwe_port`` cell in it is placed as often as the top
netlist places the partition, spans the outline of the partition's LEF and
equals the partition's own ``6_final.gds`` (``gds_check.log``).

======================== ================================== ========================================
File                     Made by                            Rests on
======================== ================================== ========================================
``hopea_pwe.gds``        KLayout (``flow/gds.py``) from the the kit's cell GDS and the partition's
                         top's final DEF                    stream, with the SRAMs as empty cells
``hopea_pwe.v``,         the top's final stage, without and ``pwe_port`` and the SRAMs as instances
``hopea_pwe_pg.v``       with supply connections            without content, fill and tap cells
                                                            included
``pwe_port.v``,          the partition's final stage, in    the routed partition
``pwe_port_pg.v``        the same way
``hopea_pwe_SS.spef``,   OpenRCX in the top's final stage   the kit's one set of extraction rules,
``hopea_pwe_FF.spef``                                       so the FF file is a copy of the SS file.
                                                            Top nets end at the partition pins.
``pwe_port_SS.spef``,    OpenRCX in ``flow/abstract.tcl``,  the same rules, so both carry the same
``pwe_port_FF.spef``     once per corner                    parasitics
``pwe_port.lef``         ``write_abstract_lef`` in          the routed partition
                         ``flow/abstract.tcl``, with pin
                         windows cut into its obstructions
``pwe_port_SS.lib``,     ``write_timing_model`` in          the partition's parasitics and its func
``pwe_port_TT.lib``,     ``flow/abstract.tcl``, one session constraints without port drivers and
``pwe_port_FF.lib``      per corner                         without txc
``hopea_pwe.func.sdc``,  the committed constraints          ``/opt/signoff/sdc.tcl`` of the sign-off
``hopea_pwe.shift.sdc``,                                    command for ``at_mean_arrival``
``pwe_port.func.sdc``,
``pwe_port.shift.sdc``
``hopea_pwe.flat.sdc``   the committed constraints          the clocks of either top mode file
======================== ================================== ========================================

The hand-off has no abstract of the top. The flow writes neither a LEF nor a
timing model of ``hopea_pwe``, so the chip must place the block from its GDS
and time it from its netlist, parasitics and constraints. A flat run reads
``hopea_pwe.flat.sdc`` after ``hopea_pwe.func.sdc`` or ``hopea_pwe.shift.sdc``.
It bounds the crossings between core_clk and each pclkN inside the partitions
to one core cycle (889 ps max delay without clock latency, no hold check). The
top's mode files time the partitions through their views and do not name these
paths, so without it a flat run times them as single-cycle paths between an
889 ps and a 3,200 ps clock. The project's flat timing check reads the same
file.

Limits of the views
-------------------

- The LEF of the partition obstructs M1 to M6 and the threshold-voltage layers
  over the whole outline. Each pin has a window on its own layer (M5) and on
  M6, three pitches wider than the pin on either side and one pitch deep, which
  the top's router needs for access. The supply pins are the M6 straps.
- The timing views of the partition hold the func mode alone. ``scan_en`` and
  ``scan_mode`` have no arcs, because the func constraints hold them at 0, so
  shift timing through a view is incomplete. ``txc`` is a pclk output with a
  rising and a falling arc, from which the top derives its own txc clocks.
  Insertion is given as clock tree paths on ``core_clk`` and ``pclk``.
- The SPEF of the top covers its own nets only. A flat timing run must join
  each net that passes a partition pin with the partition's network, as the
  project's flat timing and lane report do, because OpenSTA keeps only one
  level's network for such a net.
- The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and
  propagate the clocks only when ``clock_tree_built`` is set. A tool without
  that file needs the reference latencies of the clock table in its place.
- SRAM timing is typical only, and the SRAMs have no layout.

Liberty views against flat timing
=================================

``make liberty-vs-flat`` times one path of each class through the partition's
Liberty view and flat, with setup at SS and hold at FF in func mode. The flat
session is set up as the project's flat timing check and picks the worst path
of each class. The view session reads the top's netlist and SPEF with the view
of that corner and times the same pins with the same clock edges. Both count
the port budgets from the same registers. The figures below come from the third
top build (11bfd24) with the partition layout of that time, commit 25c3d5b
(runs: Partition timing views against flat timing), where each difference was
traced. On the fifth build with the fourth partition (same run record, section
Fifth build) the views read better than flat timing by 35.7 ps on the pin to
flop path at SS, 7.6 ps on the lane at SS, 6.4 ps on the pin to flop path at FF
and about 5 ps on the flop to pin paths, and 0.4 ps worse on the lane at FF.

No path between two clocks passes a partition pin. The core_clk and pclkN
domains meet inside the partition and core_clk and hclk meet in the top, so the
lane (a partition flop to a ``txdN`` pin against ``txcN``) stands in for the
crossing. Slacks are in ps, and the difference is the view's slack less the
flat one.

=========== ===================================== ====== ===== ===== ===== ==========
class       partition pin                         corner check view  flat  difference
=========== ===================================== ====== ===== ===== ===== ==========
pin to flop ``u_port7/enq_vc[1]``, from           SS     setup 187.5 139.5 +47.9
            ``u_buf_mgr.enq_vc[1]``
flop to pin ``u_port7/cfg_rdata[4]``, to          SS     setup 213.0 208.4 +4.6
            ``prt_rdata[228]``
lane        ``u_port0/txd[8]``, falling edges     SS     setup 16.7  -1.0  +17.7
pin to flop ``u_port4/cb_data[43]``, from         FF     hold  21.6  12.7  +8.8
            ``u_egress.g_cb[4].u_cb.cb_data[43]``
flop to pin ``u_port0/cfg_rdata[15]``, to         FF     hold  16.7  12.3  +4.4
            ``prt_rdata[15]``
lane        ``u_port7/txd[0]``, rising edges      FF     hold  35.3  32.5  +2.7
=========== ===================================== ====== ===== ===== ===== ==========

The view is optimistic on every path. Its setup and hold values are the
partition's own delays from an ideal edge at each pin and without derates, and
the top's derates scale the view's delay arcs but not its check values. The
differences over 5 ps have these causes:

- Pin to flop at SS (47.9 ps). The top drives ``enq_vc[1]`` at 121 ps slew, and
  the hold buffer behind the pin then takes 58.9 ps instead of 25.0 ps from an
  ideal edge, which adds 35.3 ps inside the partition. The OCV missing inside the view adds 14.9
  ps. The real clock slew at the partition's ``core_clk`` makes its capture
  clock 2.3 ps later flat, which works the other way.
- Lane at SS (17.7 ps). The view's txc arc is one value per edge, the slowest
  route through the txc flop and XOR, so the early capture edge through the
  view is 29.4 ps later than the fast route that flat timing takes. Flat timing
  also removes 21.6 ps of pessimism on the pclk tree that the lane flop and the
  txc flop share inside the partition, which the view cannot see. The flat data
  edge is 9.9 ps later, mostly because the partition's first pclk buffer is
  8.7 ps slower behind the real 34.7 ps slew at its pin than behind the ideal
  edge of the view.
- Pin to flop at FF (8.8 ps). The OCV missing inside the view gives 9.0 ps.

A run that times the partitions through their views, as the top's sign-off
does, must therefore allow for at least these differences at the partition
pins, or time the block flat as the flat timing check does.

Simulation
==========

The lane cells (DFFHQNx1_ASAP7_75t_R, DFFLQNx1_ASAP7_75t_R and
XOR2xp5_ASAP7_75t_R) and the clock gate ICGx1_ASAP7_75t_R are instantiated by
name in the RTL, so an RTL simulation needs the kit's models of these cells.
The SRAMs have behavioural models of the project's own in ``rtl/macros``,
because the kit's models OR written data into the old word, which the macros do
not do. Verilator 5.046 reads a negative base in an indexed part-select
(``+:``) as 0, so RTL added to the block should avoid part-select writes with a
variable index.

Status
======

On the layout of record the sign-off ended SIGNOFF FAIL with 21 checks passed
(runs: Fifth top build, section Sign-off). DRC, LVS, the gate-level benches,
equivalence, power, the crossings and hold (+5.1 ps at FF) pass. The rtl, grid
and IR checks failed only on rows of the pending list that no longer fail, and
the IR drop itself passes (Supply). The lane window holds on every port with
23.2 ps to spare at SS (Hopea-PWE lane timing data sheet). The partition passes
the sign-off in full (runs: Fourth routed pwe_port). The items that concern
integration are:

- setup misses by 23.9 ps at SS on 50 endpoints, the packet stream pin flops
  behind ``pkt_data``, because the budgets' reference at SS is a lockup latch
  whose clock comes late (Clocks),
- 7 of the 87 port registers lie up to 51.0 ps ahead of the mean core_clk
  arrival at SS, where the sign-off allows 44.5 ps (5% of the period),
- core_clk skew and insertion miss the specification and 15 of the 16 SRAM
  clock pins lie outside their window (Clocks), and 214 of the 12,856 register
  clock pins are over the 60 ps slew limit at TT (worst 167.4 ps),
- one data pin is over the slew limit at SS (``u_deq_arb.request_vc[34]``,
  324.9 ps against 320 ps),
- the routing check finds one marker, metal spacing on M3 between VDD and
  ``_04570_`` at (260.818, 244.350) um,
- the die misses the die-area goal (161,562 against 161,400 um2), and the
  frozen outline and the ECO's clock part of commit d7a50b3 are not yet on a
  routed layout,
- the partition's timing views read up to 35.7 ps better than flat timing at
  its inputs (Liberty views against flat timing), so flat timing judges the
  paths through its pins.

Every miss stands with its figure in the sign-off's pending list.

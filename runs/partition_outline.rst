Partition in its frozen outline
===============================

The fifth routed partition missed the die-area goal (8,189.9 against
7,760 um2), because the floorplan sized the core from the synthesised cell
area at 50%, and the dequeue loop's tail register had raised that area. The
floorplan now takes the core size from the flow's settings, 1,194 sites by
423 rows, which gives the frozen die of 66.636 x 116.37 um (7,754.4 um2).

In that core the cells of the fifth route's flow stood at 59.7% after the
tree stage, above the 58% limit. The area was counted by kind on the
fifth route's databases and on a trial of the frozen outline (same
synthesis, scripts of 0291213 with the new outline, 4 threads, to the tree
stage)::

    stage            flops     clock tree   hold buffers   all cells   core
    fifth, final     1,906.4   182.7        152.7 (2,095)  4,411.6     7,788.3
    frozen, tree     1,906.4   182.7        149.2 (2,047)  4,393.8     7,363.8

Of the 2,095 hold buffers of the fifth route, 1,714 drove a scan input. With
the trial's hold buffers taken out again (placement parasitics, SS and FF
loaded), 1,725 of the 5,228 scan inputs had a hold slack under the flow's
10 ps margin and 304 were below zero, most of them links between a flop behind a clock
gate and one on the free register tree, whose clocks arrive about 24 ps apart
at FF::

    u_shaper.tat[0][5] (behind a clock gate)    clock at 103.9 ps
    u_shaper.catch_slot[5] (free tree)          clock at 128.1 ps
    -2.06 slack (VIOLATED) on catch_slot[5]/SI

Scan stitching took flops by location alone, so the chain crossed between
branches of the tree at almost every step.

Changes (8701862)
-----------------

- The scan script orders each chain by clock gate: falling-edge flops
  first, then the flops behind one clock gate after another, each group and
  each flop within it in the same serpentine over bands as before.
- Hold repair may use HB1xp67, which the don't-use list bars from every
  other repair. It is 0.216 um wide against 0.27 um for BUFx2.
- The tree is built without dummy loads (275 cells, 22 um2).

Each was tried on its own to the tree stage (4 to 6 threads each):

==================================== ============ ========= ============
trial                                hold buffers cells um2 utilisation
==================================== ============ ========= ============
frozen outline, scripts of 0291213   2,047        4,393.8   59.7%
HB1xp67 for hold repair              2,030        4,363.0   59.2%
leaf buffers BUFx6f                  2,087        4,390.5   59.6%
synthesis buffers removed            2,016        4,483.1   60.9%
chains by clock gate, HB1xp67        232          4,256.8   57.8%
as above, no dummy loads             114          4,226.3   57.4%
as above, clusters of 30             297          4,228.8   57.4%
==================================== ============ ========= ============

The last two changes of the table were not taken: smaller leaf buffers
saved 14.5 um2 and clusters of 30 sinks raised the hold buffers, and
removing the synthesis buffers before placement made the repairs add more
than they saved. Without dummy loads, core_clk skew at SS fell from 35.0 to
27.6 ps and insertion from 199.3 to 187.5 ps (placement parasitics).

Not yet known from these trials: the growth from the tree stage to the
routed layout, which was 26.3 um2 in the fifth route, most of it hold
buffers at global route and in the ECO.

Sixth route, stopped in detailed routing
----------------------------------------

The partition was started from an empty build folder with the scripts of
8701862 (``make -f flow/flow.mk LEVEL=pwe_port THREADS=12 views gds report``,
00:43). The tree stage repeated the last trial exactly (4,226.3 um2,
114 hold buffers). Global routing ended without overflow (M3 at 67.1%, the
busiest layer), but its repairs brought the cells to 4,258.5 um2 (57.8%):
212 buffers in 100 nets for slew and 63 hold buffers. One hold miss was left
at global route, a scan link inside the free register tree whose two leaves
arrive 29 ps apart at FF::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final |  0 |  3 |  0 | +0.1% | -0.643 | -0.643 | u_regs.group_word[1][9]$_DFF_P_/SI

Detailed routing began with 18,959 markers after its first pass (14,274 in
the fifth route), then 5,103 and 4,547 after the next two, 1 h 47 min in.
The run was stopped there, since its scripts were about to change, so this
outline has no routed figures yet.
With 12.5 um2 of the 58% ceiling left at global route, the growth that the
fifth route showed after global route would take the partition over it.

Tree buffers
------------

The tree's share was then tried on the same placement, to the tree stage
(2 threads each). The root buffer that the builder is given is used for
every branch point of every gated tree, so only a smaller root buffer
changes the count:

===================================== =========== ============ ==========================
tree                                  tree um2    cells um2    core_clk at SS
===================================== =========== ============ ==========================
BUFx12f (8701862)                     182.7       4,226.3      187.5 ps, skew 27.6 ps
BUFx6f leaves, BUFx12f root           167.7       4,211.2      191.3 ps, skew 29.2 ps
BUFx6f throughout                     101.5       4,152.0      206.2 ps, skew 42.0 ps
BUFx6f leaves, BUFx8 root             118.0       4,167.7      219.3 ps, skew 40.4 ps
BUFx6f leaves, BUFx10 root            134.6       4,181.3      203.9 ps, skew 29.3 ps
===================================== =========== ============ ==========================

The flow takes the last (its commit below): 45 um2 more room under the
ceiling for 16.4 ps more insertion and 1.7 ps more skew at SS.

Seventh start, to global route
------------------------------

With the scripts of 11a5cfd (12 threads, from the placement of the sixth
start, whose stages up to placement are unchanged), the tree stage gave
core_clk 203.9 ps of insertion and 29.3 ps of skew at SS (pclk 151.5 and
19.5 ps). Global routing ended without overflow (46.3% of the resources) at
4,215.1 um2 (57.2%, 55.9 um2 under the ceiling), after 252 slew buffers and
46 hold buffers; hold repair reached its 10 ps margin on every endpoint, and
setup stood at +5.4 ps on placement-to-route estimates (``deq_vc[2]``). The
detailed route had begun when this record was written, and its result is
not part of it.

Eighth start, routed
--------------------

The partition was synthesised again from the RTL of 6cedec3, whose shaper
change the seventh start lacked, and taken through the whole flow with the
scripts of that commit (``make LEVEL=pwe_port THREADS=12 gds views report``).
The tree stage gave core_clk 202.2 ps of insertion and 30.3 ps of skew at SS
(124.1 and 20.0 ps at FF), and pclk 152.2 and 19.0 ps (91.3 and 9.3 ps at FF).
Global routing ended without overflow (45.1% of the resources, M3 at 65.4%)
at 4,193.3 um2, 56.9% of the 7,363.8 um2 core.

Detailed routing converged in nine passes and 2 h 39 min (24.4 h of CPU,
15.4 GB at its peak), with no antenna violation::

    markers after each pass: 16,355  3,487  3,037  267  41  22  9  9  0

The ECO found nothing to mend (``eco: extracted setup 12.1 ps, hold
7.2 ps``), so the area stayed at 4,193.3 um2. The final reports:

=========== ============ ============ =====================================
mode        setup SS     hold FF      other
=========== ============ ============ =====================================
func        +12.5 ps     +6.8 ps      setup FF +39.2 ps, hold SS +18.4 ps
shift       +665.9 ps    +6.8 ps      setup FF +779.6 ps, hold SS +15.1 ps
=========== ============ ============ =====================================

Clocks after the route at SS were core_clk 218.3 / 38.0 ps insertion / skew
and pclk 149.8 / 20.5 ps, and at FF 136.7 / 25.6 ps and 92.1 / 11.8 ps.

The cells at the end, by class:

============ ======= ========
class        cells   um2
============ ======= ========
flops        5,230   1,906.4
buffers      5,791   412.1
clock tree   696     134.6
hold         251     14.6
clock gates  128     39.2
other        15,826  1,649.3
taps         1,271   37.1
============ ======= ========

The sign-off command was started on this layout and had passed its lock,
structure, design and crossing checks when the machine that held the build
folder was replaced. The databases went with it, so this start has no
sign-off result. The ninth start below repeats it from an empty build folder
at the same commit and thread count.

Ninth start, signed off
-----------------------

The ninth start ran the eighth again from an empty build folder on another
machine, with the same command and thread count (00:43 to 03:50). Every
figure of the flow's reports came out as in the eighth start: the tree
stage, global route (45.08% of the resources, no overflow), the nine passes
of the detailed route down to 0 markers, the ECO's extracted slacks and the
four final reports (excerpts in ``pwe_port_ninth_start_excerpts.txt``).

.. image:: images/pwe_port_route9.png

.. image:: images/pwe_port_route9_clock.png

The own checks on this layout, at the commit of its sign-off:

=============================================== =========================================
check                                           result
=============================================== =========================================
``make LEVEL=pwe_port check-floorplan``         all checks pass: 189 pins on their edges,
                                                M6 for signals and supply, utilisation
                                                54.4% at placement, chains of 4,598 and
                                                630 flops
``checks/level_figures.py`` on ``6_final.odb``  utilisation 56.4% (58.0%), SLVT 14.7%
                                                (4,097 of 27,922 cells, 25.0%), PASS
=============================================== =========================================

The sign-off command ran twice at b0363b9. The first run, with ``--record``,
wrote the ninth start's figures into the sign-off record and failed only
``goals``, because the die-area row in the pending list had nothing left to
fail (``nothing fails under the pending row pwe_port:goals:die_area_um2:
remove the row``). With the row removed, the whole run passed::

    signoff run signoff/pwe_port.toml -j 12 --out build/signoff/pwe_port
    PASS  bench        15 of 15 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures from its report:

=========================== =================================================
figure                      ninth start
=========================== =================================================
setup, func                 +12.5 ps SS, +34.8 ps TT, +39.2 ps FF
hold, func                  +18.4 ps SS, +12.7 ps TT, +6.8 ps FF
setup, shift                +24.5 ps SS, +438.1 ps FF
hold, shift                 +6.8 ps FF
core_clk latency / skew     200.7 / 38.0 ps at SS
pclk latency                139.6 ps at SS
clock slew                  37.9 ps
die, core                   7,754.4 um2, 7,363.8 um2
cells                       26,063 synthesised, 27,922 placed
wire                        254,488 um, 0 router violations, DRC 0
static IR drop              1.9 mV (0.27%)
power, workload             4.85 mW
mutants                     28 of 30, 20 of 20 in control logic
lines, branches             98.94%, 98.22%
=========================== =================================================

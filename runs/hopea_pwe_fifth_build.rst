Fifth top build
===============

The top was rebuilt from its RTL with ``make -f flow/flow.mk LEVEL=hopea_pwe
THREADS=10 cts`` and ``THREADS=12 route`` at commit 9dd0bb2, on the views of
the fourth routed partition (run record "Fourth routed pwe_port"). It is the
first top with the configuration read stage (run record "Configuration read
stage"), the SLVT partition tree, lockup latches on the scan chains and the
denser M5 straps of ae49b9f. The fourth top build of the scripts of 4e9cc3c,
which had reached global route, was stopped: its partition and RTL are gone.

Changes
-------

- Synthesis drops flops that no output reads after the one-bit split (the head
  bits of ``u_buf_mgr.previous_data`` and ``write_fields[0]``), which the rtl
  check could not pair once the scan chain ran through them. Synthesis gives
  41,875 cells, 9.0% SLVT.
- The partition's tree is SLVT, like the top's, and every delay buffer in the
  top's tree is SLVT as well (BUFx4 at about 20 ps a stage at SS, in place of
  the LVT BUFx4 at about 24 ps).
- The tree stage puts a lockup latch (DLLx1, clocked from the launching flop)
  on every scan link whose capture clock comes more than 10 ps plus the link's
  own delay after the launch at FF.
- The core_clk root chain has a buffer every 100 um (160 before) and a buffer
  halfway from the centre to each quarter of the partition trunk, the tree
  builder's nets get ``repair_clock_nets -max_wire_length 80``, and late
  branches move to tree nets within 60 um (100 before), all against the clock
  slew at TT.
- The tree stage and the route stage report, before hold repair, the top
  registers' mean against the partition flops' mean and the packet stream pin
  flops against the top mean at SS and FF (``flow/tree_balance.tcl``), clock
  pins over 80 ps at SS (which stands in for 60 ps at TT, since the SLVT
  clock cells give 1.36 to 1.48 times their TT slew at SS), and the cells that
  hold repair adds.
- The ECO has no useful-skew step.

Tree stage and global route
---------------------------

================================== =============== =============== ======
figure                             tree stage      global route    target
================================== =============== =============== ======
top registers' mean, SS            603.7 ps        653.3 ps
partition flops' mean, SS          655.2 ps        690.9 ps
difference, SS                     +51.6 ps        +37.5 ps        20 ps
difference, FF                     +42.4 ps        +32.9 ps        20 ps
pin flops from the top mean, SS    -3.7 to +20.4   -5.9 to +20.0   30 ps
pin flops from the top mean, FF    -2.3 to +22.1   -4.2 to +25.4   30 ps
clock pins over 80 ps at SS        40 (8 nets)     180 (18 nets)   0
worst clock pin slew, SS           111.7 ps        196.4 ps
cells added by hold repair         7,618           see below
================================== =============== =============== ======

The partition flops count at their clock pin plus the middle of the view's
insertion (151.5 ps at SS, 104.6 ps at FF). The difference between the levels
now moves by 9 ps from SS to FF (4.6 ps at global route), where the third
build's moved by 26 ps with an LVT partition. What is left is an offset of
two parts. The trunk is aimed 40 ps later than the view asks for, because the
register tree read 64 ps later on the global route than on the tree stage's
estimate in the third build. On this build it read 50 ps later and the
partition flops 36 ps later, so 14 of the 40 ps were taken back. And the
trunk's pins missed their target by 0 to 39 ps in pairs (``u_port4`` and
``u_port5`` +39.4 and +38.7 ps, ``u_port0`` and ``u_port1`` +17.6 and +16.3 ps,
the rest within 2.3 ps), with the smallest leaf buffer already on the late
ones, so the late pairs' common trunk buffers carry more load than their
mirror images. The load was ``repair_clock_nets``: it put a BUFx12f
(``max_length3537`` and ``max_length3538``) on each trunk quarter net, in
front of the outer pair of each side only.

The packet stream pin flops meet their 30 ps at both corners and both stages.

The tree itself got slower: the top registers span 561.5 to 702.4 ps at SS on
the tree stage's estimate (141 ps), and the tree's insertion is 702.4 ps,
against 625.1 ps in the third build. ``repair_clock_nets`` buffered the
hand-built root chain and trunk, ahead of the builder's root, and not the
builder's own upper branches, so those kept their long wires, and the slew misses stayed (189 clock pins
over 60 ps at SS on the tree stage's estimate, against 139 in the fourth build
and 94 in the third). The worst nets are the builder's upper branches
(``clknet_1_1_0_regs_root_regs``, 175.2 ps at global route) and the leaves
behind three clock gates (``clknet_leaf_2__36851_``, 196.4 ps).

The lockup latches went on 2,619 of the 10,285 scan links (6,145 join flops on
different clock nets). The worst hold skew left without a latch is 101.8 ps at
FF, on a link whose 201 ps of wire buffers cover it. Hold repair at the tree
stage still added 7,618 cells on 3,741 endpoints, mostly functional paths
between top registers whose clocks spread over 141 ps. The tree stage's
utilisation is 53.5% (58,231 cells, 11.9% SLVT) against the 54% limit.

Global route needed 12 extra iterations to clear overflow and ended with none::

    M2             2342696        312632           13.34%             0 /  0 /  0
    M6             1652832        215963           13.07%             0 /  0 /  0
    Total         12762801       1232785            9.66%             0 /  0 /  0

Route stop
----------

The route stage stopped before detailed routing, as its guard asks when global
route misses hold by more than 20 ps::

    route: setup -28.9 ps, hold -56.4 ps at global route
    Error: route_hopea_pwe.tcl, 62 global route misses timing by too much for detailed routing

Hold repair at global route found 899 endpoints and added 168 buffers, and
stopped (RSZ-0064) at -56.4 ps on ``u_ingress.pin_beat[74]`` from ``pkt_eop``.
On the same database with placement parasitics, that path at FF passes six
buffers (five of them hold buffers, 71.5 ps) from the input, launched at the
budget's reference register's early clock (355.7 ps), and is captured by the
pin flop's late clock (451.5 ps, on a leaf behind a 78 fF branch net). Its
slack there is -42.6 ps. The input budget (min 0 ps from the mean arrival)
compares two clock paths that share only the root, so the derates count in
full on both, and a pin flop that sits 20 to 25 ps after the mean then needs
about 100 ps of data delay at FF. In the third build the same inputs missed
setup by 11.7 ps at SS behind ten hold buffers each, so the fix belongs in the
clock: the next tree stage puts the pin flops about 25 ps ahead of the mean. Worst setup at global route was
-28.9 ps on ``u_port7/scan_in[1]``.

Second tree stage
-----------------

The tree stage ran again at 9df107e (``make -f flow/flow.mk LEVEL=hopea_pwe
THREADS=12 cts``, then ``route``) with three changes: no
``repair_clock_nets``, a trunk allowance of 15 ps in place of 40, and the
packet stream pin flops moved to tree nets about 25 ps ahead of the mean (68 of
77 moved), ahead of the lockup latches (2,631).

================================== =============== =============== ======
figure at the tree stage           first           second          target
================================== =============== =============== ======
levels' difference, SS / FF        +51.6 / +42.4   +5.5 / +7.2     20 ps
partition pins from their target   -0.1 to +39.4   -1.5 to +0.5
pin flops from the mean, SS        -3.7 to +20.4   -45.9 to -19.0  30 ps
pin flops from the mean, FF        -2.3 to +22.1   -29.9 to -12.0  30 ps
core_clk insertion / skew, SS      702.4 / 141.0   610.1 / 125.2   595 / 100
clock pins over 80 ps at SS        40 (8 nets)     86 (10 nets)    0
cells added by hold repair         7,618           4,562
setup / hold after repair, SS      -1.3 / +21.9    -8.5 / +22.2
utilisation                        53.5%           53.3%           54%
================================== =============== =============== ======

The levels now meet their 20 ps at both corners on the tree stage's estimate,
and the trunk's eight pins lie within 2 ps of their target. The pin flops'
move overshot at SS: the earliest lands 45.9 ps ahead of the mean (the wire to
the new net is estimated at 0.3 ps/um), outside the 30 ps window on that side.
Without ``repair_clock_nets`` more clock pins break the slew limit's stand-in
(86 against 40), on the builder's upper branches and two long feed nets
(``net3531``, 147.4 ps).

At global route (12 extra iterations, no overflow) the second tree reads:

================================== =============== ======
figure at global route             second tree     target
================================== =============== ======
levels' difference, SS / FF        -6.2 / -2.7 ps  20 ps
pin flops from the mean, SS        -50.8 to -18.5  30 ps
pin flops from the mean, FF        -34.3 to -6.8   30 ps
clock pins over 80 ps at SS        210 (24 nets)   0
hold endpoints before repair       1,285
hold cells added                   31
setup / hold after repair          -43.7 / -13.6
================================== =============== ======

Hold repair stopped (RSZ-0064) at -14.1 ps on ``u_ingress.pin_beat[10]``,
against -56.4 ps on the first tree, and added 31 cells where the first added
168. Setup misses by 43.7 ps on ``u_port7/scan_in[0]``, the eastern partitions'
core_clk scan inputs, whose chains run from the west edge; the route script
leaves such misses to the ECO. The guard let the detailed route start; it had
not finished when this record was written, and no routed figure of this build
exists yet.

Third tree stage
----------------

The tree stage ran a third time at aea6836 (``make -f flow/flow.mk
LEVEL=hopea_pwe THREADS=12 gds report``). The second tree had left the packet
stream pin flops from 45.9 to 19.0 ps ahead of the mean at SS. Nine of them
had not been moved at all, because the register balance had already put them
more than 15 ps early (``pin_beat[54]`` at 45.9 ps on ``delaynet_43``), and
the moved ones took the latest net in reach and rounded the rest to whole
20 ps delay buffers. A probe on that tree's database measured 14 to 22 ps of
wire from each net's driver to flops 41 to 60 um away, which is the 0.3 ps/um
the move counts, so the estimate was not the cause. The third tree moves every
pin flop outside 28 to 12 ps before the mean, early ones included, aims at
20 ps, and picks among the nets in reach the one whose remainder after whole
delay buffers is smallest.

================================== =============== =============== ======
figure                             second tree     third tree      target
================================== =============== =============== ======
pin flops from the mean, SS, tree  -45.9 to -19.0  -32.0 to -13.6  30 ps
pin flops from the mean, FF, tree  -29.9 to -12.0  -19.8 to -6.0   30 ps
pin flops from the mean, SS, GRT   -50.8 to -18.5  -34.1 to -15.1  30 ps
pin flops from the mean, FF, GRT   -34.3 to -6.8   -24.2 to -5.3   30 ps
levels' difference, SS / FF, tree  +5.5 / +7.2     +5.9 / +7.5     20 ps
levels' difference, SS / FF, GRT   -6.2 / -2.7     -5.8 / -2.6     20 ps
hold buffers, tree stage           4,562           4,616
hold buffers, global route         31              77
clock pins over 80 ps at SS, tree  86 (10 nets)    70 (9 nets)     0
clock pins over 80 ps at SS, GRT   210 (24 nets)   205 (27 nets)   0
setup / hold at global route       -43.7 / -13.6   -54.3 / -11.0
================================== =============== =============== ======

The pin flops now meet their window at FF at both stages and miss it at SS by
2.0 ps on the tree stage's estimate and by 4.1 ps at global route, on the
early side. Their spread fell from 27 to 18 ps. Hold at global route is
-11.0 ps on ``u_ingress.pin_beat[26]`` after 77 hold buffers (RSZ-0064), and
setup -54.3 ps on ``u_port7/scan_in[1]``, one of three endpoints left, all
scan inputs of the eastern partitions, which the ECO repairs. Global route
ended with no overflow (9.61% of the capacity used, M6 13.0%).

Detailed route and ECO
----------------------

The detailed route of the third tree ran its five passes in 96 minutes at 12
threads (27,822, 5,723, 4,408, 310 and 66 markers) and left 40 markers, which
the ECO routes again. Extraction of the routed database and the ECO's repair
read::

    eco: extracted SS setup -35.2 ps, hold 6.5 ps
    eco: extracted FF setup 141.4 ps, hold -21.1 ps
    eco: repaired SS setup 3.0 ps, hold 22.6 ps
    eco: repaired FF setup 133.2 ps, hold -9.0 ps
    eco: 1593 cells added, 21 resized
    eco: 3084 nets to route again

Hold repair added 1,532 buffers on 922 endpoints and stopped (RSZ-0064) at
-9.0 ps on ``u_ingress.pin_beat[3]`` from ``pkt_data[3]``. On the ECO's
database with the route stage's parasitics, that path at FF runs through four
hold buffers, the port buffer and a fifth hold buffer (74.1 ps), launched at
the early clock of the budget's reference register
(``u_pw_check.pwt_rdata[14]``, 336.9 ps) and captured at the pin flop's late
clock (403.1 ps). The two clock paths part at ``regs_root``, so the derates
count on about 250 ps of each, and the pin flop's branch passes a 38.7 ps wire
into ``clkbuf_1_0_1_regs_root_regs`` (118.8 ps slew). The pin flops sit from
24.2 to 5.3 ps ahead of the mean at FF, which is not enough against 66 ps of
early-to-late difference. Meeting hold with at most two hold buffers per input
needs these flops on a branch that shares more of its path with the reference
register, or about 25 ps earlier at FF, which the 30 ps window at SS does not
allow. Setup on the same inputs has 20.2 ps to spare at SS.

The ECO's detailed route runs in sessions of its own. The first two stopped on
DRT-1231 (a pin without an access point, on the scan inputs of
``u_egress.g_cb[0].u_cb.cb_data[5]`` and ``u_buf_mgr.store_data[371]``, cells
beside new hold buffers), each about 55 minutes in. The third session, started
at 02:10, ran ten passes in 83 minutes. Its log counts 11 markers after the
eighth pass and one after the ninth and tenth (metal spacing on M3 between VDD
and ``_04570_``); the sign-off's routing check found the same one (below). An
earlier version of this record gave 11, from the eighth pass.

The final stage (fill, extraction, GDS) and the flow's own timing report on
its parasitics followed:

========== ========== ========== =========
mode       setup, SS  hold, SS   hold, FF
========== ========== ========== =========
func       -23.9 ps   +17.4 ps   +5.1 ps
shift      +684.6 ps  +24.0 ps   +9.3 ps
========== ========== ========== =========

Hold now meets at FF (+5.1 ps on ``port_wdata[0][12]``) with the final
parasitics, but setup misses by 23.9 ps at SS on the packet stream pin flops
(``u_ingress.pin_beat[44]``, ``[53]``, ``[66]``), the same flops whose hold the
ECO could not mend. Their input budget leaves too little between the two checks
for this clock placement, as described above.

Sign-off
--------

``signoff run signoff/hopea_pwe.toml -j 10 --record`` ran again on this layout
at 49d1561, from 04:26 to 06:12 (the first run, started at fa60860, ended with
the session). Its lines, with the pending rows of the third build still in
place::

    PASS  lock, size, structure, design, bench, coverage, equiv, gatesim, lvs,
          crossings, placement, mutants, drc, power, parasitics, corners,
          constrained, exceptions, sdc, macros, levels
    FAIL  rtl          6 of 8 items passed
            fail pending/registers: nothing fails under the pending row hopea_pwe:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row hopea_pwe:rtl:macros: remove the row
    FAIL  grid         7 of 8 items passed
            fail pending/pins: nothing fails under the pending row hopea_pwe:grid:pins: remove the row
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_deq_arb.request_vc[34]$_DFF_P_/D 0.3249 ns (at most 0.32)
            fail slew/shift/SS: (the same pin)
    FAIL  slack        41 of 44 items passed
            fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row: remove the row
            fail setup/func/SS: -0.023874 ns (at least 0), pkt_data[44] to u_ingress.pin_beat[44]$_DFF_P_/D; 50 of 26032 endpoints miss, by 0.4336 ns in all
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row hopea_pwe:ir: remove the row
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.050964 ns (at most 0.04445), u_ahb_bridge.rdata_c[17]$_DFFE_PP_/CLK at 0.4756, mean 0.5266; 7 of 87 port registers over
            fail slew/func/TT: 167.36 ps (at most 60), u_vc_lookup.cmd_data[20]$_DFFE_PP_/CLK; 214 of 12856 pins over
            fail slew/shift/TT: (the same pins)
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and _04570_ at 260.818 244.350 um
    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 1.6156e+05 (at most 1.614e+05)
    SIGNOFF FAIL hopea_pwe (not signed off): 21 passed; failed: rtl, grid, routing, ir, slack, clocks, electrical, goals

Figures from its report: setup -23.9 ps at SS, +36.9 ps at TT and +39.5 ps at
FF; hold +17.4, +11.2 and +5.1 ps; IR drop 5.5 mV (0.79% of VDD, against
1.75%) on the denser M5 straps; clock skew 230.8 ps and latency 526.6 ps at SS;
die 625.27 x 258.39 um (161,562 um2); utilisation 53.9% by the sign-off's count.
The stale rows (rtl, grid, ir, hold) are gone from the pending list, which now
holds this run's misses.

What the misses come from:

- Setup on the packet stream pins. The budget counts from the register nearest
  the mean clock arrival, which the SDC picks once the parasitics are read. The
  ECO read its SDC before the route's SPEF, so its reference register was
  chosen on wires without delay, and the repair saw +3.0 ps where the sign-off
  sees -23.9 ps. On the routed tree the sign-off's reference at SS is
  ``lockup_u_pw_check_u_data_storage_1__4___DFFE_PP_``, whose late clock
  (565.9 ps) comes 39 ps after the mean (526.6 ps), while ``pin_beat[44]`` is
  36.8 ps before it. (At FF the reference is an ordinary flop at the mean.)
- Port register skew. Seven port registers (``u_ahb_bridge.rdata_c[*]``,
  -51 ps; ``u_cfg_bus.prt_wdata[28]``, ``[30]``, -44.6 ps) are early on the
  routed tree. The packet stream pin flops lie from -36.8 to +35.6 ps at SS.
- Clock slew at TT: 35 leaf nets, the worst the leaves of clock gates with 24
  to 32 sinks over 75 ps at SS.
- Data slew: one routed wire from a BUFx16f repeater, which the ECO's resizer,
  working on wire load models, did not see.
- Route marker and die area: as in the pending list.

The own checks ran on the same layout (logs of the after-run script):

- ``flat_timing``: FAIL in all four sessions. Func at SS: setup -23.9 ps (as
  in the sign-off), core_clk skew 308.9 ps and insertion 670.6 ps against 100
  and 595 ps over registers and clock gates of both levels (top registers
  438.9 to 670.6 ps, partition registers 530.1 to 572.6 ps, top clock gates
  from 361.7 ps), 11 of 16 SRAM clock pins outside their window. Func at FF:
  setup +108.3 ps, hold +4.4 ps, skew 232.1 ps, 11 SRAM pins outside. pclk
  skew 18.0 ps on every port at SS. Shift mode gives the same clock figures.
- ``lane_report``: PASS. Worst offset 46.8 ps at SS and 32.3 ps at FF against
  70 ps on every port: 23.2 ps of margin at SS. The data sheet is generated
  from this table.
- ``level_figures``: PASS at both levels (top 53.5% utilisation, 12.2% SLVT,
  channels of 10.0 um; partition 56.7%, 11.5% SLVT).
- ``reset_xcheck``: PASS (35 control outputs, 11,000 samples).
- ``scan_shift``: PASS at the last stop on the same netlists.

Second ECO
----------

The ECO ran again on a copy of the fifth build's routed database
(``build/flow/hopea_pwe5``), with the scripts of d365d3b, so that the top's own
folder stayed free for the sixth build. The repair and the ECO route ran as the
flow's ECO stage does, from a make call with the copy as ``FLOW_OUT``, at 8
threads. The changes, each from a miss of the sign-off above:

- The repair session reads the route's parasitics before the constraints, so
  the budget's reference register is the one nearest the routed mean, as in
  the sign-off. The first ECO read +3.0 ps where sign-off read -23.9 ps.
- A load pin whose routed slew comes within the slew margin of its limit takes
  a buffer halfway along its wire (19 buffers), because the resizer has no
  parasitics of its own in this session and did not see
  ``u_deq_arb.request_vc[34]``.
- Clock part: 29 of the 87 port registers, those more than 30 ps early at SS,
  move behind 9 chains of delay buffers; every leaf net with a register clock
  pin over 55 ps at SS (499 pins on 24 nets) is split among 38 twins of its
  driver, clock buffer or clock gate. A first trial at 75 ps found 156 pins on
  11 nets, fewer than the sign-off's 214 at TT, since the leaves' slew is
  wire-bound and reads the same at SS and TT.
- The ECO route may run twenty passes instead of ten.

The repair read::

    eco: extracted SS setup -35.2 ps, hold 11.5 ps
    eco: extracted FF setup 117.6 ps, hold -21.1 ps
    clock eco: 87 port registers, 29 moved behind 9 delay chains
    clock eco: 499 pins over 55 ps at SS on 24 nets, 38 twin drivers
    eco: 19 slew buffers
    eco: repaired SS setup 3.8 ps, hold 23.2 ps
    eco: repaired FF setup 103.6 ps, hold 4.6 ps
    eco: 1931 cells added, 206 resized
    eco: 3807 nets to route again

The new clock nets carry no parasitics until extraction, so the repaired
figures are optimistic on them.

The ECO route started at 06:33 and converges far more slowly than the first
ECO's. Its passes so far, against the first ECO's third session:

===== ============= =============
pass  first ECO     second ECO
===== ============= =============
0     5,758         9,096
1     2,157         3,076
2     2,005         9,220
3     181           3,092
4     55            2,646
===== ============= =============

After pass 3 the markers were mostly metal spacing and shorts on M2 (1,066
and 390) and M1 spacing at pins (188), where the first ECO had few. The route
was still running in its sixth pass when this record was written (09:46), so
the second ECO has no final stage and no sign-off yet. The changes that the
first ECO did not have are the 38 clock twins, the 9 delay chains, the 19 slew
buffers and 206 resized cells (21 before). Which of them crowds the pins has
not been traced; its marker report will show where the markers lie.

The final layout and its clock tree are pictured in
``images/hopea_pwe_final5.png`` and ``images/hopea_pwe_final5_clock.png``, and
the worst paths, congestion, tree balance and route markers are excerpted in
``hopea_pwe_fifth_build_excerpts.txt``.

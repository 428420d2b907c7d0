Fourth routed pwe_port
======================

The partition was rebuilt from its floorplan to GDS with ``make -f flow/flow.mk
LEVEL=pwe_port THREADS=6 gds views report`` at commit 6fb378c (synthesis kept
its stamp, since the partition RTL and synthesis script are unchanged). The
final stage of commit 9dd0bb2 then ran again on the same routed database, and
the sign-off ran with ``signoff run signoff/pwe_port.toml -j 4 --record`` at
9dd0bb2.

Changes from the third run
--------------------------

The first full pass left the partition signed off, but three of its figures
held the top back. Its core_clk tree was LVT while the top's is SLVT, so the
two levels drifted apart from SS to FF. Its pclk skew was 105 ps against the
specification's 80 ps, because the placer put the line counters near the north
edge by the FIFO they read, the tree hung them on one 111 um leaf with lane
flops at the south edge, and the ECO buffered that wire. Its lane window had
1.5 ps to spare.

- Every clock buffer and clock gate of the partition is SLVT (BUFx12f and
  ICGx4, the cells of the top's register tree).
- The 305 pclk registers outside the lane fence and their clock gates stand in
  an inclusive region of 42.0 x 4.86 um right above the fence.
- The lane cells are placed in one pattern over their pins: the port buffer in
  the fence's first row, the XOR in the second, the rising and the falling
  flop above, and the scan buffers in the top rows. Before, the XOR of txd[8]
  stood 9 um from its buffer.
- The tree builder's latency balancing put a delay buffer on the skipped lane
  net in front of 31 of the 38 lane flops, which took txc 76 ps after the
  lines on a trial placement. The tree stage now takes any such buffer off.
- The ECO buffers no clock wire. It reports clock nets over 50 um instead.
- The ECO aims 10 ps past zero on setup.
- The final stage gives every lane cell its SLVT twin (114 cells, same
  footprint and pins, routing unchanged).

Stages
------

============================= ============= =========== ============
stage                         time          setup WNS   hold WNS
============================= ============= =========== ============
floorplan to placement        2 min
clock tree and repair         1 min
global route and repair       5 min         -4.7 ps     +9.7 ps
detailed route                87 min        +3.0 ps     +6.5 ps
ECO (279 nets)                53 min        +1.7 ps     +6.9 ps (FF)
final stage, views, reports   4 min
============================= ============= =========== ============

Slack at global route rests on the router's estimate, and from the detailed
route on, on extracted parasitics (the flow's final reports, SS and FF one at a
time). The detailed route took 87 minutes at 6 threads beside other runs, with
eight passes (12,442, 2,765, 2,132, 109, 8, 7, 7 and 0 markers). The ECO's incremental
route took seven passes (1,055, 553, 534, 27, 10, 10, 0). Its repair could not
reach the 10 ps aim and stopped at +1.7 ps. The tree stage added 2,135 hold
buffers, global route 229, the ECO 62. No clock net was over 50 um except four
root nets of five pins each (50.3 to 64.7 um), which the tree builder made.

Global route used M3 most::

    M3              267879        156379           58.38%             0 /  0 /  0
    M5              197841         77250           39.05%             0 /  0 /  0
    Total           972493        358428           36.86%             0 /  0 /  0

Result
------

================================== =============== =============== ======
figure                             third run       this run        limit
================================== =============== =============== ======
die                                66.64 x 116.37  66.64 x 116.37  um
utilisation                        57.1%           56.7%           58%
SLVT share                         7.9%            11.1%           25%
core_clk insertion / skew, SS      272 / 39 ps     192.4 / 34.9 ps 595 / 100
core_clk insertion / skew, FF      165 / 30 ps     127.6 / 26.6 ps
pclk insertion / skew, SS          250 / 105 ps    106.1 / 18.0 ps 595 / 80
pclk insertion / skew, FF          143 / 63 ps     66.0 / 11.7 ps
setup, func, SS                    +3.5 ps         +1.7 ps         0
hold, func, SS / FF                +20.6 / +3.5    +20.2 / +6.9 ps 0
lane, worst line, SS               +1.5 ps         +25.8 ps        0
lane hold, SS                      +2.6 ps         +31.3 ps        0
================================== =============== =============== ======

Utilisation and SLVT share come from ``checks/level_figures.py`` on
``6_final.odb`` (3,207 SLVT cells of 28,932), clock, slack and lane figures
from the flow's final reports (``6_final.func.ss.rpt`` and
``6_final.func.ff.rpt``).

The lane cells' SLVT swap was judged first on the routed database with its
SPEF, in a session of its own at each corner. Before the swap the worst line,
txd[12] falling, left 2.1 ps of the window at SS. Its flop's clock to QN
falling took 106.6 ps, where txc's flop in the third run took 84.1 ps rising,
and the XOR and the port buffer then switch on different edges too. With SLVT cells the same path leaves
25.8 ps of the window at SS and 38.9 ps at FF.

Sign-off
--------

The layout is signed off::

    SIGNOFF PASS pwe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record

Setup is +1.7 ps at SS and hold +6.9 ps at FF in func mode, and the shift
mode's worst hold is the same +6.9 ps. The worst clock pin takes 27.5 ps at TT.
Static IR drop is 0.28% (1.99 mV) against 0.75%, power 5.43 mW on the workload
at TT. The die area goal (at most 7,760 um2) passes at 7,754 um2.
``runs/signoff.csv`` holds this run's figures. The sign-off still lists the two
lane multicycle lines of the func SDC as needing the project's proof or
assertion. They are covered by the lane monitor's assertions (run record "Lane
exceptions and their assertions"), which the sign-off has no field to name.

Not checked here: the flat figures with the top, which need the top's next
routed layout.

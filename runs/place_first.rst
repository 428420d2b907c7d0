First placement of both levels
==============================

Both levels were taken from RTL to a placed database with ``make LEVEL=pwe_port
place`` and ``make LEVEL=hopea_pwe place`` (8 and 4 threads). Timing below is at
SS with placement parasitics, scan flops, clock gates, 5% OCV and the
specification's uncertainties, with ideal clocks.

Partition
---------

The partition (commit 521d481) synthesised to 24,697 cells and placed at 25,130
in a 60.0 x 106.1 um core (59.7%, SLVT 8.4%). Scan put 4,700 flops on the
core_clk chain and 341 on the pclk chain. The worst core_clk path is an output
budget, not logic::

    u_shaper.grant_vc[1]/QN -> rebuffer443 -> _31120_ (INVx1) -> output159 -> deq_vc[1]
    179.0 ps arrival, 162.3 ps required (700 ps output delay)   slack -16.7 ps

Every core_clk pin of the partition is given 700 ps outside, which leaves 162 ps
inside after uncertainty. A flop, an inverter and the port buffer already take
179 ps, so the budget is to be moved to 650 ps with the next partition run. pclk
paths have 90 ps of slack, and shift mode 694 ps (core_clk) and 760 ps (pclk). The
lane figure (txc, -141.6 ps) has no meaning before the clock tree, because txc
only gets its latency through the lane flop and XOR once pclk is propagated; with
ideal pclk the 18 data lines arrive within 15 ps of each other on rising launches
and 20 ps on falling launches.

Top
---

The top (RTL of commit 46509a6) synthesised to 34,822 cells, about twice the
18,000 estimate, and placed at 54.3% by the architecture's definition (6,013 um2 of
cells, 14,431 of SRAMs and 53,835 of partition outlines in a 136,835 um2 core).

============================== ================ =====================================
path group                     worst slack (ps) cause
============================== ================ =====================================
core_clk                       -183             ``scan_in`` west pins to u_port5..7
pclk7                          -473             the same, 520 um unbuffered, 2.8 ns slew
``deq_update`` -> QS wmask     -60              one enable drives every mask bit
QS read -> bank address        -7
============================== ================ =====================================

The partition's Liberty pins carry no slew limit, so ``repair_design`` did not
buffer the scan wires. A trial with ``repair_design -max_wire_length 150`` on the
placed database inserted 477 buffers and took the worst scan_in slack to -41 ps
before timing repair; that setting is now in ``flow/place.tcl``. The queue-state
write mask gets registered, fanned-out drivers in ``buf_mgr``.

Global routing on M2 to M7 (a trial script) started with about 41,000 overflows, all
at the partitions' north pin edge, because the partition abstract's obstruction
covers its own pins; it cleared after four extra iterations, with M6 at 13.2% and
M7 at 0.06% usage. The abstract is to be written with the pin strip open.

Not run: clock tree, hold repair after it, routing, extraction and every sign-off
check that needs them.

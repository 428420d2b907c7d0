Bench figures
=============

The three figures come from the top-level testbench, run by the sign-off command
on the RTL (``signoff run signoff/hopea_pwe.toml --only bench,goals``). Each run
drives every clock at its period: core_clk 0.889 ns, hclk 4 ns and each pclk
near 3.2 ns with its own phase.

============================== ======= ======== =================================
figure                         before  after    limit
============================== ======= ======== =================================
``core_cycles_per_cell``       7.13    6.86     7.0 (workload run)
``line_cycles_per_cell``       13.50   13.50    13.5 (linerate run)
``dequeue_cycles``             9       9        10 (dequeue run)
============================== ======= ======== =================================

The first RTL read 7.16 and then 7.13 on the workload, above the 7.0 limit. The
store held off presented commands for only 4 of 18,967 cycles in that run, while
``cell_cut`` waited on ``vc_lookup`` for 3,636: each lookup took exactly 7 cycles
(up to six dependent reads of the VC table), and every RELEASE and HOLD_END took 2
more, so a stream with reordered packets could not average 7.

The lookup now issues its first read in the previous lookup's last cycle, keeps
the equality test of the probe that fixed the final position (five reads, six
when the search ends at entry 0 or 1), and lets a command wait in its output
register behind a cell still being looked up. It costs 542 cells. The workload
then read 6.86 (commit "vc_lookup: back-to-back lookups of five reads"); the
stream itself, 4,111 back-to-back beats for 604 cells, allows 6.81. The line and
dequeue figures did not move.

Not covered here: the figures on a netlist (gate-level runs of the sign-off
command have not been made).

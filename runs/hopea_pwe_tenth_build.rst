=================
Tenth top build
=================

The tenth build takes the top's current RTL (6cedec3, with every change
listed under the RTL freeze) through the flow with the scripts of that commit,
on the views of the partition's ninth start (run record "Partition in its
frozen outline", section Ninth start). It was started from an empty build
folder with ``make LEVEL=hopea_pwe THREADS=8 place build/flow/hopea_pwe/6_2_grt.odb``
at 03:54, beside the partition's sign-off. The global route stage stopped on
its own guard at 05:56, so detailed routing was not started and the build has
no routed figures.

Synthesis and floorplan
-----------------------

Synthesis gave 41,609 cells. The floorplan keeps the frozen outline (core
159,490 um2, die 161,394 um2), and its cells fill 51.5% of the core before the
scan stage. The grid check passed.

Placement and the floorplan check
---------------------------------

At placement the core_clk paths meet at SS with +40.2 ps
(``u_cfg_bus.host_rdata[14]``) on placement parasitics and ideal clocks. The
misses are the lane outputs (``txd0[14]`` -77.7 ps), which mean little before
the pclk trees exist. The floorplan check ran on this placement, the first
placement of the top made by the flow itself that it has judged::

    make LEVEL=hopea_pwe check-floorplan
    pass utilisation 52.8% (target 52%, ceiling 54.0%)
    pass 370 pins on their planned edges
    pass 8 lanes in port order from west to east, each pclk at most 0.912 um from its lane (limit 0.912 um)
    pass pins and supply wires within M7 and M9, partitions within M6
    pass 22 macros fixed in planned orientations, each with its keep-out of 2.0 um clear
    pass chain 0 (core_clk): 5218 flops
    ...
    check_floorplan: all checks pass

All 18 chains pass (5,218 top flops on chain 0, 89 on the hclk chain and
621 on each partition's core_clk chain).

.. image:: images/hopea_pwe_place10.png

Tree stage
----------

The tree stage's own report (``6_1_cts.clock.rpt``), at SS on placement
parasitics:

================================================ ========================= ========
figure                                           tenth build               limit
================================================ ========================= ========
core_clk insertion / skew, flops of both levels  619.2 / 139.1 ps          595 / 100
levels' mean, partition flops against the top    -16.2 ps SS, -14.5 ps FF  20 ps
packet stream pin flops from the top mean        -26.8 to +4.8 ps SS       30 ps
clock pins over 80 ps of slew at SS              87 on 11 nets
hold buffers                                     4,410, worst hold +5.3 ps
lockup latches                                   2,589
================================================ ========================= ========

The SRAM clock pins arrive 31.0 to 64.1 ps ahead of their drivers. The
insertion and skew over both levels miss as in the ninth build, whose flat
check read 652.8 / 281.7 ps on the routed layout (run record "Ninth top
build").

Global route
------------

Global routing ended without overflow (9.76% of the resources, M2 the
busiest layer at 13.53%), after 255 slew buffers on 122 nets. The setup
repair that follows started from 515 endpoints that miss at SS, the worst
``u_cell_cut.cc_data[213]`` at -154.7 ps, and ended with 5 misses, the worst
the partition pin ``u_port7/scan_in[0]`` at -112.3 ps::

       0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -154.687 | -8306.8 | -3788.1 | 515 | u_cell_cut.cc_data\[213\]$_DFFE_PP_/D
    final |  0 | 775 | 39 | 0 | 21 | +0.0% | -112.288 | -6655.4 |  -218.6 |   5 | u_port7/scan_in[0]

The hold repair then started from 1,108 endpoints, the worst an SRAM data
input (``u_buf_mgr.g_group[1].g_stripe[1].u_bank.u_macro/wd_in[124]``) at
-76.1 ps, and ended at -6.7 ps on ``u_vc_lookup.cmd_data[135]`` (scan input)
after 24 hold buffers. The global route's repairs added 2,435 cells in all.
The global route script notes that the scan links of the eastern partitions
miss by about 140 ps at this stage and are left to the ECO, and
``u_port7/scan_in[0]`` is a pin of the easternmost partition. The path itself
was not reported.

The clock report at global route (``6_2_grt.clock.rpt``) shows the tree
itself moving:

=========================================== ============== ==============
figure                                      tree stage     global route
=========================================== ============== ==============
top registers' mean clock arrival, SS       522.6 ps       582.3 ps
levels' mean, partition against top, SS     -16.2 ps       -45.6 ps
levels' mean, FF                            -14.5 ps       -41.9 ps
packet stream pin flops from the mean, SS   -26.8 to +4.8  -42.5 to -7.7
clock pins over 80 ps of slew at SS         87 on 11 nets  135 on 24 nets
slew of the ``regs_root`` net at SS         108.2 ps       201.5 ps
=========================================== ============== ==============

The top's register tree arrives 60 ps later on global-route parasitics, while
the partition pins move by 30 ps, so the levels' mean now misses its 20 ps
window. Its root net has the worst slew of the design. In the ninth build the
levels' mean stood at -7.3 / -6.8 ps at global route. Why the root net of
this build loads so differently was not traced.

After the repairs the stage routes the changed nets again, estimates
parasitics from the global route and stops when setup misses by more than
150 ps or hold by more than 30 ps. It stopped here, and kept its database as
``6_2_grt.stopped.odb``::

    grt: setup -744.7 ps, hold -224.1 ps at global route
    Error: grt_hopea_pwe.tcl, 65 global route misses timing by too much for detailed routing

The paths behind these two figures were not reported. Both are far beyond
what the repairs reported a step earlier (-112.3 ps and -6.7 ps), which
points at nets that the second routing pass changed, the tree's root among
them, rather than at the logic.

Not run
-------

Detailed route, ECO, stream and hold stages, the final stage, the sign-off
command, the flat check with the delivered flat constraints, the lane report
and the scan shift on this build. A top build took about six hours from the
grid stage at 12 threads in the ninth build, after the partition's four.

====================
Eleventh top build
====================

The eleventh build takes the top's current RTL (6cedec3) through the flow
again, after the tenth build had stopped on its global-route guard (run record
"Tenth top build"). This session's machine was new, so the partition was
rebuilt first. A trial on early partition views then reproduced the tenth
build's stop and showed its cause, the floorplan got a mend for it (f47837b),
and the build itself reached global route with setup -21.7 ps and hold
+1.4 ps, inside the guard, and routed to 0 markers with setup -3.2 ps at SS
and hold -19.2 ps at FF on the extracted layout.

Partition rebuilt, and its views committed
------------------------------------------

``make LEVEL=pwe_port THREADS=12 gds views report`` ran from an empty build
folder with the RTL and scripts of 6cedec3 (15:32 to 17:18, 1 h 46 min). Its
final reports repeat the ninth start's figures (run record "Partition in its
frozen outline", section Ninth start): setup +12.5 ps at SS and +39.2 ps at FF,
hold +18.4 ps at SS and +6.8 ps at FF, core_clk insertion 218.3 ps and skew
38.0 ps at SS, and an empty router marker report.

Its views now stand in the tree under ``views/pwe_port`` (caeaa51), and the
top reads them from there, so that the top can be built while the partition
is. ``make LEVEL=pwe_port views-check`` compares them byte for byte with the
views of the partition's layout in the build folder, and the whole sign-off
runs it. A second session on the same ``6_final.odb`` wrote the LEF, the SS
view and the FF view again with the same bytes (``cmp``; the TT view was not
compared). The selftest shows the check failing on a view with one changed
byte.

Trial on early views
--------------------

While the partition routed, its global-route database gave early views
(abstract and SS/TT/FF timing views on placement parasitics, written by a
copy of the views script outside the repository). The top ran on them at 3
threads from synthesis to the tree stage with the flow of the tree, and the
global-route stage with the worst-path report of caeaa51. It behaved as the
tenth build did:

================================================ ============== ==============
figure                                           tenth build    early trial
================================================ ============== ==============
tree stage insertion / skew at SS, both levels   619.2 / 139.1  598.1 / 118.0
``regs_root`` slew at SS, tree stage             108.2 ps       108.2 ps
``regs_root`` slew at SS, global route           201.5 ps       229.4 ps
levels' mean at global route, SS / FF            -45.6 / -41.9  -56.3 / -46.9
slack after the repairs, setup / hold            -112.3 / -6.7  -135.3 / +1.2
slack after the second routing pass              -744.7 / -224.1 -433.4 / -291.6
================================================ ============== ==============

The worst paths after the second routing pass (``6_2_grt.paths.rpt`` of the
trial):

- setup -433.4 ps at SS, ``u_cell_cut.cell_words[10][22]`` to
  ``u_cell_cut.cc_data[86]``: the launch clock's net
  ``clknet_4_8_0_regs_root`` carried 98.6 fF (pins 100 um apart, a guide of
  509 um) and its leaf buffer took 264.3 ps; the launching flop drove
  49.3 fF into a hold buffer 25 um away, at 655.8 ps of slew.
- hold -291.6 ps at FF, ``u_buf_mgr.store_data[92]`` to ``wd_in[60]`` of bank
  ``g_group[0].g_stripe[2]``: the bank's clock net carried 73.3 fF (pins 72 um
  apart) and reached the clock pin with 811.2 ps of slew, 359.0 ps after its
  buffer. Its guide ran below the bank row, along it, up the next channel and
  back along the row's north edge to the pin.

A full global route of the stopped database, instead of the incremental one,
read -249.0 ps and -118.4 ps, with the same bank clock net at 47.5 fF, so the
detours do not come from the incremental mode alone.

Cause: the bank channels
------------------------

Over the whole trial the guides ran 775,300 um against 610,289 um of
half-perimeter. 366 nets had a guide over twice their half-perimeter plus
30 um (59,970 um in excess), and 346 of them lay in x 200 to 300 um, y 200 to
250 um, the channels west of the first three banks of the cell buffer. Each
bank has its 267 signal pins on its west edge, in a channel of 14 um (10 um of
rows inside the keep-outs). The placer had filled those channels with logic:

=========================================== ========== ================
cells in the area (um2 share)               placement  global route
=========================================== ========== ================
channel west of bank g0s1 (x 222.5-232.5)   41%        59% (1,007 hold)
channel west of bank g0s2 (x 253.2-263.2)   42%        57% (468 hold)
channel south of the banks (x 200-300)      7%         9%
=========================================== ========== ================

Global routing reported no overflow, but found no room for these nets in the
channels and took them round the banks.

Mend
----

The top's floorplan puts a soft placement blockage over each bank's channel
(f47837b). Global placement keeps out of it, and the wires into the bank pins
and the buffers that repair puts beside them keep the room. In the eleventh
build's placement the channels west of the banks hold 3 to 7% of their area,
mostly buffers of the placement's repair, and the channel south of the banks
13%.

Eleventh build to global route
------------------------------

``make LEVEL=hopea_pwe THREADS=8 place build/flow/hopea_pwe/6_1_cts.odb
build/flow/hopea_pwe/6_2_grt.odb`` at f47837b's scripts, on the committed
views.

Placement: 52.9% utilisation. ``make LEVEL=hopea_pwe check-floorplan`` passes
on it (370 pins on their edges, 8 lanes in port order with pclk within
0.912 um, partitions within M6, 22 macros with their keep-outs clear, 18
chains). core_clk at SS on placement parasitics and ideal clocks reads
-29.4 ps, on the reset flop ``port_rst_n[7]`` of the easternmost partition.

.. image:: images/hopea_pwe_place11.png

Tree stage (``6_1_cts.clock.rpt``, SS on placement parasitics):

================================================ ========================= ========
figure                                           eleventh build            limit
================================================ ========================= ========
core_clk insertion / skew, flops of both levels  587.9 / 126.3 ps          595 / 100
levels' mean, partition flops against the top    +12.5 ps SS, +5.2 ps FF   20 ps
packet stream pin flops from the top mean        -25.8 to -12.6 ps SS      30 ps
clock pins over 80 ps of slew at SS              57 on 11 nets
hold repair                                      4,706 cells
lockup latches                                   2,239
================================================ ========================= ========

Global route: 9.34% of the resources, no overflow; 107 slew buffers on 54
nets. The setup repair started from 214 endpoints and ended with 15 misses,
the worst -20.5 ps; the hold repair started from 773 and ended at +6.3 ps
after 840 hold buffers. After the second routing pass the stage read::

    grt: setup -21.7 ps, hold 1.4 ps at global route

and wrote ``6_2_grt.odb``. The misses left are the reset flops of the two
easternmost partitions (``u_core_reset.stages[1]`` to ``port_rst_n[7]``
-21.7 ps and ``port_rst_n[6]`` -20.9 ps) and the scan link into ``u_port7``
(-15.4 ps). The clock report at global route:

=========================================== =============== ==============
figure                                      tree stage      global route
=========================================== =============== ==============
top registers' mean clock arrival, SS       506.2 ps        520.9 ps
levels' mean, SS                            +12.5 ps        +23.5 ps
levels' mean, FF                            +5.2 ps         +16.2 ps
packet stream pin flops from the mean, SS   -25.8 to -12.6  -35.2 to -12.5
clock pins over 80 ps of slew at SS         57 on 11 nets   95 on 17 nets
=========================================== =============== ==============

At SS the levels' mean (limit 20 ps) and the packet stream pin flops (limit
30 ps) now miss by 3.5 and 5.2 ps at global route; at FF both meet. These are
the flow's own balance figures; the sign-off and the flat check judge the
routed layout.

Detailed route
--------------

``make LEVEL=hopea_pwe THREADS=12 gds report`` then routed the global-route
database in 1 h 38 min (18:55 to 20:34, peak 29.6 GB), with markers after
each pass of 17,486, 4,102, 3,065, 71, 4 and 0. The ECO stage's extraction of
the routed layout read::

    eco: extracted SS setup -3.2 ps, hold 3.7 ps
    eco: extracted FF setup 120.4 ps, hold -19.2 ps

with a total negative setup slack of -3.2 ps. The ECO's first attempt then
stopped in its clock part: the tree stage's own slew split had already made
twins named ``<driver>_split1`` and on, and when the ECO split the driver of
``clknet_1_1__leaf__36282_`` again, odb refused the instance of the same
name. The ECO's twin cells and nets now take the first free name (f120650),
and the stage was started again at 20:47. This time its clock part passed,
and its repair read, in its own session on the routed parasitics::

    eco: repaired SS setup 11.0 ps, hold 19.1 ps
    eco: repaired FF setup 132.9 ps, hold 10.0 ps
    eco: 1946 cells added, 134 resized
    eco: 3978 nets to route again

The ECO route of those nets had not ended when this record was written, so
no routed figure of the ECO is part of it.

The routed layout, and its clock buffers and wires alone, drawn by
``scripts/layout_pictures.tcl`` from ``6_3_route.odb``:

.. image:: images/hopea_pwe_route11.png

.. image:: images/hopea_pwe_route11_clock.png

Open on this build
------------------

- The register tree's root buffer ``regs_root`` stands at y = 190.6 um, in the
  channel between the fourth and fifth banks, where the tree script places it
  at y = 136.9 um (measured before the tree builder runs); the tree builder's
  first buffers stand beside it. What moves it was not found. Its net runs
  133 um west to ``clkbuf_0_regs_root``.
- The trial on early views and its scripts are not part of the flow.

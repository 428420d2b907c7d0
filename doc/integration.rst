==============================
Hopea-PWE integration notes
==============================

Hopea-PWE is delivered as a hardened top, ``hopea_pwe``, containing eight
instances of the hardened partition ``pwe_port`` and 14 ASAP7 fake SRAM macros.
The chip sees only the top's ports. The function, register map and port
behaviour are given in the Hopea-PWE specification and interface documents.

Hand-off views
==============

================================= ======================================================
View                              Content
================================= ======================================================
GDS                               Top layout with the partitions and macros merged
LEF                               Top abstract, partition abstract
Liberty                           Top and partition timing models at SS and FF
Netlist                           Scanned, routed Verilog netlists of both levels
SPEF                              Extracted parasitics of both levels
SDC                               One file per mode and level (``func``, ``shift``)
Lane data sheet                   Lane timing per port from extracted parasitics
================================= ======================================================

The views are built by the repository's Makefile from a clean checkout. The
figures in them rest on the kit's typical-only SRAM views and are marked as
estimates where they do.

Clocks
======

============ ============ ============================== ============================
Clock        Frequency    Source                         Relation
============ ============ ============================== ============================
core_clk     1.125 GHz    Chip PLL                       Main clock
hclk         250 MHz      Fabric                         Asynchronous
pclk0..7     312.5 MHz    Framer, one per port           Asynchronous to all and to
                                                         each other
txc0..7      312.5 MHz    Forwarded from pclkN           Edge-aligned DDR
============ ============ ============================== ============================

In shift mode every clock runs at 100 MHz. The block's own trees have an
insertion of at most 595 ps on core_clk and on each pclk. The chip must deliver
core_clk to the west-edge pin and each pclkN to its pin beside lane N. A pclk
may start after the rest of the block or stop during traffic. Its port then sends
nothing, and the other ports are not affected.

Resets
======

================= ================================ ======================
Reset             Domain                           Minimum low time
================= ================================ ======================
``rst_n``         Whole block, asynchronous        12 ns
``ahb_hresetn``   hclk side of the AHB-Lite slave  28 ns
================= ================================ ======================

Both are asserted asynchronously and released inside the block through its own
synchronisers, so the chip need not align the release to any clock. core_clk and
hclk must run while ``rst_n`` is low. After ``rst_n`` is released the block
clears its tables for about 256 core cycles. ``pkt_ready`` stays low and every
AHB access answers ERROR until STATUS bit 0 is set.

The host must then program, before traffic is sent:

* the PW entries (enable and port),
* the VC table and VC map of every port in ascending key order,
* every queue limit, which is 0 after reset and accepts no cell,
* each VC's outgoing header and GCRA increment, which is 0 after reset and never
  makes a VC eligible.

Static pins
===========

``scan_en`` and ``scan_mode`` must be tied to 0 in functional mode and driven to
1 in shift. ``scan_in`` and ``scan_out`` carry 18 chains, one per clock domain
and level, and are timed at 30% of the 10 ns shift period on each side.

Pin timing
==========

=================== ========================================================
Interface           Budget at the pins
=================== ========================================================
Packet stream       578 ps input delay, 578 ps output delay on
                    ``pkt_ready``, against core_clk. There is no retiming
                    stage in the chip's channel.
AHB-Lite            2.0 ns input and output delay against hclk
Lanes               Every line within 70 ps of its ``txcN`` edge at the pins,
                    on both edges, at SS and FF
=================== ========================================================

Every input has a flop behind it and every output comes from a flop, except the
lane outputs, which come from one XOR2 per line. The lane data sheet gives,
per port, the largest early and late difference between each line and
``txcN`` at both corners, and the delay from pclkN to ``txcN``. The framer must
capture on both edges of ``txcN``, in the part of each 1.6 ns half period
outside the 70 ps window on either side of the edge.

Every port is specified for a BUFx4_ASAP7_75t_R driver and a 5 fF load.

Floorplan and power
===================

The die is a rectangle of about 2.5 to 1, first estimated at 600 x 240 um. The
lanes and pclk pins are on the south edge in port order, the packet stream on the
north edge, and the AHB-Lite pins, core_clk, hclk, the resets and the scan pins
on the west edge.

The block routes signals up to M7 and carries its supply on M8 and M9, where the
chip grid connects. The static IR drop inside the block is at most 2.5% per rail,
0.75% inside a partition and 1.75% at the top, computed with 4 mW per 256x128
bank and 2 mW per other SRAM.

SRAM models
===========

The macros are the kit's fake SRAMs. Each has one typical timing view (218 ps
clock to output, 50 ps setup and hold), which the flow derates by 10% for the SS
and FF checks. Every figure that depends on an SRAM path is therefore an
estimate until real macro views replace them. fakeram7_64x256 and
fakeregfile_128x64 have behavioural models of our own. The kit's other
behavioural models OR written data into the old word, which the macros do not
do, and the design does not depend on it.

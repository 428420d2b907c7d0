==============================
Hopea-PWE integration notes
==============================

Hopea-PWE is delivered as a hardened top, ``hopea_pwe``, containing eight
instances of the hardened partition ``pwe_port`` and 14 ASAP7 fake SRAM macros.
The chip sees only the top's ports. The function, register map and port
behaviour are given in the Hopea-PWE specification and interface documents.

Hand-off views
==============

================================= ====================================================== =====================================
View                              Content                                                State
================================= ====================================================== =====================================
GDS                               Top layout with the partitions and macros merged       Not built
LEF                               Top abstract, partition abstract                       Partition only, written after
                                                                                         placement
Liberty                           Top and partition timing models at SS and FF           Partition only (SS, TT and FF),
                                                                                         written after placement and before
                                                                                         the clock tree
Netlist                           Scanned, routed Verilog netlists of both levels        Not built (placed databases only)
SPEF                              Extracted parasitics of both levels                    Not built
SDC                               One file per mode and level (``func``, ``shift``)      Written for both levels
Lane data sheet                   Lane timing per port from extracted parasitics         Not built
================================= ====================================================== =====================================

The views are to be built by the repository's Makefile from a clean checkout. So
far both levels have been placed at full size (run record "First placement of
both levels"). The clock trees, routing, extraction, GDS and the full sign-off
run have not been done at either level, and the block is not signed off. The
figures in the views rest on the kit's typical-only SRAM views and are marked as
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
may start after the rest of the block or stop during traffic, and the other
ports are not affected. While a pclk is stopped its port's FIFO fills, grants
stop and the backlog grows in the top, and register access still works. Traffic
resumes with no loss when the pclk starts again, unless a queue limit is reached
in the meantime.

Resets
======

================= ================================ ======================
Reset             Domain                           Minimum low time
================= ================================ ======================
``rst_n``         Whole block, asynchronous        12 ns
``ahb_hresetn``   hclk side of the AHB-Lite slave  28 ns
================= ================================ ======================

Both are asserted asynchronously and released inside the block through its own
synchronisers, so the chip need not align the release to any clock. An AHB
transfer in flight when ``ahb_hresetn`` falls gets an ERROR response. core_clk and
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
1 in shift. ``scan_mode`` holds every synchronised reset inactive, but a pulse
on ``rst_n`` still clears the synchroniser flops, so after such a pulse
``scan_mode`` must stay at 1 for two edges of every clock. ``scan_in`` and ``scan_out`` carry 18 chains, one per clock domain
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
``txcN`` at both corners, and the delay from pclkN to ``txcN``. It needs the
routed and extracted block and has not been produced yet. The framer must
capture on both edges of ``txcN``, in the part of each 1.6 ns half period
outside the 70 ps window on either side of the edge.

Every port is specified for a BUFx4_ASAP7_75t_R driver and a 5 fF load.

Floorplan and power
===================

The die is 589.41 x 235.17 um as placed. The lanes and pclk pins are on the
south edge in port order on M5, each lane pin straight under the partition pin
that drives it. The packet stream is on the north edge on M5 (x = 11.1 to
166.3 um). The west edge carries, on M4 and from south to north, the scan pins,
the clocks and resets, and the AHB-Lite pins.

The block routes signals up to M7 and carries its supply on M8 and M9, where the
chip grid connects. The static IR drop inside the block is to be at most 2.5% per
rail, 0.75% inside a partition and 1.75% at the top, computed with 4 mW per
256x128 bank and 2 mW per other SRAM. It has not yet been analysed for sign-off.

SRAM models
===========

The macros are the kit's fake SRAMs. Each has one typical timing view (218 ps
clock to output, 50 ps setup and hold), which the flow derates by 10% for the SS
and FF checks. Every figure that depends on an SRAM path is therefore an
estimate until real macro views replace them. fakeram7_64x256 and
fakeregfile_128x64 have behavioural models of our own. The kit's other
behavioural models OR written data into the old word, which the macros do not
do, and the design does not depend on it.

Simulation
==========

The lane cells (DFFHQNx1_ASAP7_75t_R, DFFLQNx1_ASAP7_75t_R, XOR2xp5_ASAP7_75t_R)
and the clock gate ICGx1_ASAP7_75t_R are instantiated by name, so an RTL
simulation needs models of these kit cells. Verilator 5.046 reads a negative base
in an indexed part-select (``+:``) as 0, and Yosys writes a part-select write
with a variable index as such a shift. The RTL therefore writes the shaper's
eligibility bits one at a time, and RTL added to the block should avoid
part-select writes with a variable index.

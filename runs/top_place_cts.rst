Top placement and first clock tree
==================================

The top was taken through placement with ``make LEVEL=hopea_pwe place`` (4 threads) on
the RTL of the store change "buf_mgr: queue-state and bank writes from flops" (then in the working tree), against partition views written from the partition's clock tree
database (66.15 x 115.29 um, core_clk pin 11.6 fF, clock tree path 182 to 240 ps at SS).
The tree was then built with ``flow/cts_hopea_pwe.tcl``. Timing is at SS with placement
parasitics and 5% OCV. Figures that rest on the partition's timing view or the SRAMs'
typical-only models are estimates.

Placement
---------

The core is 619.22 x 243.27 um (2.55:1). Top cells, SRAMs and partition outlines fill
54.4% of it (54.7% with taps). The top has 39,196 cells, 16.4% of them SLVT. Every
core_clk path inside the top meets 889 ps. The two misses are port budgets that cross
the die::

    u_port7/scan_out[0] -> wire1899 .. wire1895 (5 x BUFx16f) -> output190 -> scan_out[16]
    634.8 ps arrival, 595.3 ps required (267 ps output delay)      slack -39.5 ps
    prt_ack[6] -> wire1237 (550 ps slew) -> _52061_ (OA22, 326 ps) -> u_cfg_bus.host_rdata[3]
                                                                   slack  -9.4 ps

The first is the east partition's scan chain reaching the scan pins on the west edge
(530 um). The second is the port read data select. Its last long-wire buffer stands at
x = 202 um and drives four OA22 gates 300 um east on one net, whose 550 ps slew breaks the
320 ps limit at three pins. pclk6 misses by 5.6 ps on
``scan_in[15]`` for the same reason as the first. Shift mode has no miss.

Global route (M2 to M7, 0.25 adjustment) starts with 35,929 overflow, nearly all in the
partitions' top 12 um, and clears it in 11 rip-up iterations (654,308 um of wire, M6 the
fullest at 13.7%). Opening pin windows in the partition abstract does not change this
figure, since the global router merges a block's obstructions into one box per layer.
The windows are needed by the detailed router: without them pin access stops with
DRT-0073 on the first partition pin, and with them every partition pin has a via access.

Clock tree
----------

The SRAM and partition clock pins come off core_clk before the tree is built. The SRAMs
are then hung on the register tree 50 ps ahead of their drivers' mean arrival, and each
partition pin ahead of the top's mean by the partition's mean insertion.

=================================== ============== ==============
figure (SS unless stated)            placement      clock tree
=================================== ============== ==============
core_clk setup WNS                   -39.5 ps       -205.2 ps
setup TNS, all clocks                -21.9 ns       -1.23 ns
hold WNS                             17.9 ps        4.9 ps
hold WNS at FF                       not run        -4.1 ps
top register insertion               ideal          546.6 ps
top register skew                    ideal          116.6 ps
skew over top and partition flops    ideal          211.8 ps
insertion over all flops             ideal          609.5 ps
top cells                            39,196         49,877
utilisation                          54.4%          55.1%
run time (4 threads)                 8 min 1 s      5 min 1 s
=================================== ============== ==============

All core_clk misses after the tree but one (0.2 ps) are port budgets. Partitions 0 to 3
reach their pins 26 to 42 ps ahead of the 257 ps target, and partitions 4 to 7 30 to
112 ps behind it, because the tree's root stands at the centre and no tree net is early
enough in the east. Their flops then run up to 60 ps behind the top's, and their scan
outputs miss by 25 to 205 ps (``u_port7/scan_out[0] -> scan_out[16]``). The ingress and
``pkt_ready`` flops come out later than the mean clock arrival, which costs 11 ps of setup
on ``pkt_ready`` and 4 ps of hold at FF. Eleven SRAMs lead their drivers by 40 to 56 ps.
The PW table leads by 29 ps, one bank by 38 ps, and one bank trails by 48 ps. Hold repair
inserted 8,428 buffers. Shift mode meets setup and hold at SS and FF. Each lane reads -22.0 ps against its
window at SS and +27.8 ps at FF, through the partition's view from its clock tree stage.

Not yet checked: the lane window at FF with the partition's routed view, the tree's
slew at every pin, and anything after global route.

==================
Seventh top build
==================

The seventh top build is the whole flow again from a clean build folder, on a
new machine. The partition was rebuilt first with ``make -f flow/flow.mk
LEVEL=pwe_port THREADS=12 gds views report`` at 447e78c, from 10:13 to 12:44.
Its route markers (12,442 after the first pass, 0 after the eighth), its ECO
(279 nets routed again) and its final figures (setup +1.7 ps at SS, hold
+6.9 ps at FF) equal those of the fourth routed partition, so the rebuild
reproduces the partition that the sign-off passed. The top then ran with the
scripts of 767d1f5 (tree stage at 8 threads, 12:44 to 13:09, route at 12
threads from 13:16).

Tree stage
----------

The sixth build's tree stage (run record "Sixth top build") left three
causes in view:

- Six clock gates drive 249 to 427 registers each, and the tree builder put a
  subtree of its own below each, so those gates' clock pins came far ahead of
  the registers. 284 of the 366 gates drive fewer than ten.
- Leaf nets that a clock gate or a tree buffer drives with up to 31 registers
  over 50 um break the clock slew limit once routed. The tree stage's own
  estimate reads them low.
- The pin-flop step ran before the lockup latches, whose load on the leaves
  moves the mean and the arrivals again.

The tree script now clones each gate with more than 30 registers, one clone
for each group of at most 30 that halving the registers' spread along its
longer side leaves (49 gates, 175 clones). It splits each leaf net with a
register clock pin over 45 ps at SS among twins of its driver before the
balance steps (54 pins on 12 nets, 17 twins), with the ECO's own procedure.
The pin-flop step runs a second time after the lockup latches, and removes any
delay chain left without loads. A trial on a copy of the partition's tree
stage, whose views rest on placement parasitics, ran the new script without
error and led to the settings kept here.

The tree report, against the sixth build:

============================================ ================== ==================
figure                                       sixth (d7a50b3)    seventh (767d1f5)
============================================ ================== ==================
levels' means, SS / FF                       +13.9 / +12.6 ps   -5.1 / -3.0 ps
packet stream pin flops from the mean, SS    -36.8 to +31.0 ps  -28.0 to -16.5 ps
packet stream pin flops from the mean, FF    -27.5 to +25.8 ps  -22.0 to -4.3 ps
clock pins over 80 ps at SS                  60, on 8 nets      42, on 9 nets
hold buffers of the stage                    5,693              3,544
lockup latches                               2,443              2,131
setup / hold, SS, placement parasitics       -2.3 / +24.7 ps    +4.7 / +23.1 ps
utilisation, macros counted                  not recorded       53.3%
============================================ ================== ==================

Both level targets of the tree stage are met: the top registers' mean lies
within 20 ps of the partition flops' mean, and every packet stream pin flop
within 30 ps of the mean, at SS and at FF. The nine nets over 80 ps are tree
nets above the leaves (the register root at 110.3 ps, four level-4 branches,
one repair buffer's net at 148.4 ps), which drive buffers rather than
registers.

The tree stage is pictured in ``images/hopea_pwe_seventh_cts.png``.

Skew over registers, gates and latches
--------------------------------------

A query on the trial's tree stage separated the three kinds of core_clk pin at
SS. The register flops spread from 485 to 624 ps, the gates (clones included)
from 83 to 14 ps ahead of the register mean, and the lockup latches from 519
to 672 ps. The latest flops (about 200 on six leaves of ``u_egress``) hang
below one repair buffer's net of 140 um, where the leaf buffers see 139 ps
of slew. The latches count at their falling edge, which the sign-off's
clock procedures take as a DLLx1's active edge, and on the same leaf net it
arrives 49 ps after the rising edge (671.7 against 622.6 ps). The rise-fall
difference of the tree, not the latch's place, is therefore most of the
latches' lag behind the flops.

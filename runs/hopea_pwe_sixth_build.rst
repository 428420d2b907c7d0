================
Sixth top build
================

The sixth top build starts from the floorplan with the frozen outline of
d7a50b3, on the fourth routed partition (run record "Fourth routed
pwe_port"). Its synthesis, partition views and scripts up to the tree stage are
those of the fifth build. It ran with ``make -f flow/flow.mk LEVEL=hopea_pwe
THREADS=4 cts`` at d7a50b3, from 06:24 to 06:47.

Outline
-------

The fifth build's core was sized from its synthesised cells at 949 rows, a die
of 625.266 x 258.39 um (161,562 um2), which the sign-off's goal of 161,400 um2
failed (run record "Fifth top build", section "Sign-off"). The top's floorplan
script now sets the core again at the 948 rows that the flow names, with the
same width and margin::

    outline: cells 82964.7 um2, core 623.11 x 256.23 um
    outline: frozen core 623.11 x 255.96 um, die 161394 um2

Tree stage
----------

The tree report of the stage, against the fifth build's third tree (same
scripts, one row more):

============================================ ================== ==================
Figure                                       fifth, third tree  sixth
============================================ ================== ==================
levels' means, SS / FF                       +5.9 / +7.5 ps     +13.9 / +12.6 ps
packet stream pin flops from the mean, SS    -32.0 to -13.6 ps  -36.8 to +31.0 ps
packet stream pin flops from the mean, FF    -19.8 to -6.0 ps   -27.5 to +25.8 ps
clock pins over 80 ps at SS                  70                 60, on 8 nets
hold buffers of the stage                    4,616              5,693
lockup latches                               2,577              2,443
setup / hold, SS, placement parasitics       not recorded       -2.3 / +24.7 ps
============================================ ================== ==================

The pin-flop step moved 73 of the 77 packet stream flops to about 20 ps ahead of
the mean, but the lockup latches and the hold repair that follow it move the
mean and the arrivals again, so the flops end spread over 68 ps at SS. The ECO's
clock part of d7a50b3 brings port registers that are more than 30 ps early back
towards the mean on the routed tree; nothing brings late ones earlier.

Not run
-------

Global and detailed routing of this tree wait for the machine: the ECO of the
fifth build (run record "Fifth top build", section "Second ECO") held the
memory that a top route needs.

The tree stage is pictured in ``images/hopea_pwe_sixth_cts.png`` (the grid
covers most of it at this size).

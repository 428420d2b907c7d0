Lane window constraint
======================

The first sign-off of the routed partition failed the lane window on 18 of 59
outputs (-48.5 ps setup and -25.6 ps hold at SS). txc was a divide-by-one
generated clock on the output port, so OpenSTA took each txc edge's early and
late latency through either lane flop. A line launched by the rising pclk edge
was then compared with a txc edge whose late arrival came through the
falling-edge flop, which reaches the lane 42 ps later through the tree and has
10 ps more clock to output (SDFL against SDFH).

txc is now created with ``-edges {1 2 3}`` from pclk, the same waveform, so a
rising txc edge is traced from the rising pclk edge alone and a falling one from
the falling edge. No exception was added. OpenSTA on the same routed database
(``6_final.odb`` with the views' SPEF, one corner per session):

================================ ========= ========
lane, routed partition           before    after
================================ ========= ========
SS setup, worst                  -48.5     -9.6
SS hold, worst                   -25.6     +4.7
FF setup, worst                  +17.2     +32.0
FF hold, worst                   +21.9     +34.6
================================ ========= ========

The lines of one edge land within 11 ps (rising) and 20 ps (falling) of each
other at SS. The remaining miss is txd[1] on the falling edge: its flop-to-XOR
net gives 120 ps of clock to output against 82 ps for the fastest txc edge, so
the data lands 69.6 ps after txc against the 60 ps left by the window and the
10 ps uncertainty. At the top, on the placed database with the partition's SS
view, the falling-edge setup moved from -16.9 to +7.8 ps and the rising-edge
hold from +5.2 to +21.4 ps.

Both early sign-off runs pass with the new constraint. The full sign-off, the
TT corner and the top at FF were not run again.

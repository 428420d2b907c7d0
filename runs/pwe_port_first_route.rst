First routed pwe_port
=====================

The partition was taken from the scanned netlist to GDS with the new back-end
stages (clock tree, route, finish and stream-out), and the whole sign-off was
run on the result. The run was made with ``make -f flow/flow.mk
LEVEL=pwe_port THREADS=8`` into a scratch folder and copied to
``build/flow/pwe_port`` for ``signoff run signoff/pwe_port.toml -j 8``. The partition's RTL is that of commit 8364cc0,
unchanged since, and the back-end scripts are those committed as "Partition back
end: clock tree, route, ECO, finish and stream-out".

Floorplan
---------

The first placement at 58% left no room for the tree and the hold buffers.
On the old outline the clock tree alone took the level from 59.2% to 65.5%::

    utilisation_pct      59.2     58.0  FAIL        (5_place)
    utilisation_pct      65.5     58.0  FAIL        (6_1_cts, hold margin 10 ps)

The core is now sized at 51% of the scanned cell area (64.0 x 113.1 um), and
the hold margin was lowered from 10 to 5 ps, which halved the hold buffers
(2,801 to 1,360). The routed partition holds 27,880 cells at 56.4%.

Clock tree
----------

All 38 lane flops hang on one BUFx12 (``lane_clock_buffer``) inside the lane
fence, and the tree stops at its input. The tree uses BUFx12 with clusters of
20 sinks, and clock wires are estimated on M5. Skew and insertion over the
register clock pins, each pin at the mean of its early and late arrival:

========== ====== ================ =========== =================== ============
clock      corner sinks            after tree  routed, extracted   limit
========== ====== ================ =========== =================== ============
core_clk   SS     4,700            266 / 46    283 / 54            595 / 100
core_clk   FF     4,700            152 / 28    166 / 34
pclk       SS     343              183 / 19    175 / 23            595 / 80
pclk       FF     343              103 / 15    98 / 15
========== ====== ================ =========== =================== ============

Figures are insertion / skew in ps. The tree has 717 buffers and 130 roots,
one for each clock gate.

Routing
-------

Global routing met the congestion after three extra iterations, with M3 the
busiest layer::

    M3              263231        162478           61.72%             0 /  0 /  0
    M5              194486         86920           44.69%             0 /  0 /  0
    Total           960244        379578           39.53%             0 /  0 /  0

Detailed routing took 95 minutes and eight iterations (12,486, 2,701, 1,974,
91, 15, 10, 10, 0 violations). The first two iterations took 15 and 20
minutes each. The route stage is most of the run:

=============== ===========
stage           time
=============== ===========
scan and place  2 min
clock tree      1 min
global route    6 min
detailed route  95 min
finish and GDS  0.3 min
sign-off        9 min
=============== ===========

Sign-off
--------

DRC, LVS, routing, grid, placement, clocks, sdc, exceptions, constrained and
the benches passed. These items failed:

======================== =================================================== ==========
item                     figure                                              cause
======================== =================================================== ==========
setup/func/SS            -40.5 ps, 35 endpoints, -526 ps in all              register read muxes behind ``cfg_addr_q``
output_setup/func/SS     -48.5 ps, 18 of 59 lane outputs                     txc latency, see below
output_hold/func/SS      -25.6 ps, 18 of 59 lane outputs                     txc latency, see below
output_setup/func/TT     -5.6 ps, ``txd[1]``
hold/func/FF, shift/FF   -1.3 ps, one scan input                             no ECO yet
slew, SS                 110 pins over 320 ps, worst 342 ps                  no ECO yet
port_buffers             ``scan_in[1]`` has no port buffer                   unread in the RTL
crossings                4,151 crossings with no entry                       configuration
gatesim                  unique-case assertion in ``pw_check`` at the top    top RTL
======================== =================================================== ==========

The extracted setup slack is 40 ps worse than at global route (-0.5 ps). The
ECO stage, which repairs on the extracted parasitics, stopped in its
incremental global route with GRT-0116 after it had changed 278 nets, so the
sign-off ran on the routed database without it. The ECO now starts from the
routing stage's guides and also repairs slew. It has not been run again.

Lane window
-----------

txc is a clock generated from pclk on the output port. Its latency is traced
through both inputs of its XOR, so a txc edge takes its early latency from one
lane flop and its late latency from the other. A line launched by the rising
edge is then compared with a txc edge whose late arrival comes through the
falling-edge flop::

    txd[1] min data arrival (pclk rise, u_rise)       291.8
    txc rise, late latency (pclk fall, u_fall)         374.1

The two flops of a lane differ by the edge that they take (the falling edge
reaches the lane flops 42 ps after the rising edge through five BUFx12 stages)
and by their clock to output (SDFL 96 ps against SDFH 86 ps at SS). The lines
of one edge match each other within a few ps, but the check as written cannot
pass while the two edges differ. Either the constraint pairs each txc edge with
its own flop, or the two flop paths are balanced to within the window.

Not checked
-----------

The ECO stage after its fix, the timing views of the routed partition at TT,
and the flat lane report at the top were not run. The first sign-off run also
failed rtl, equiv, structure, crossings, power, ir and parasitics because 38
scan buffers shared their names with their nets. The names were changed in the
database for the second run, and ``flow/cts.tcl`` now names them apart.

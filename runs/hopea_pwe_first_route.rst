First routed hopea_pwe
======================

The top was rebuilt from its RTL with ``make LEVEL=hopea_pwe THREADS=12 gds
report`` at commit 4369a6d, against the views of the second routed partition
(runs: second routed pwe_port). The run reached global routing and started
detailed routing. Timing is at SS with 5% OCV. Figures that rest on the
partition's timing view or the SRAMs' typical-only models are estimates. A
trial on the first routed partition's views, with the same scripts, gave the
same tree within 4 ps.

Clock tree
----------

The previous tree (runs: top placement and first clock tree) hung the partition
clock pins on the register tree, whose root stands at the centre, and reached
the eastern partitions 30 to 112 ps late. The eight partition pins now get a
trunk of their own. It starts at the core_clk pin on the west edge, runs to the
middle of the partition row and splits twice along the partitions' north
edges, with an SLVT leaf buffer over each pin. Every pin sees the same buffers
and the same wire, so the eight arrivals lie within 1.9 ps::

    partition pin target 305.6 ps, delay buffers 0 ahead of the trunk and 3 ahead of the register tree
    u_port0  pin  329.5 ps (+23.9), flops from  520.0 to  585.7 ps, leaf BUFx12_ASAP7_75t_SL
    u_port7  pin  327.6 ps (+22.0), flops from  518.1 to  583.8 ps, leaf BUFx12_ASAP7_75t_SL

The trunk still arrives 22 to 24 ps after its target (the top's mean less the
partition's mean insertion), and the three delay buffers that line the
register tree up with it raise the top's insertion. The SRAMs come off
core_clk before the tree and are hung beside their clock pins, aimed 50 ps
ahead of the flops that drive them. Four of the fourteen lead by 40 to 60 ps as
planned, three by 72 to 77 ps, six by 30 to 40 ps, and bank ``g_group[1].g_stripe[1]`` trails by 63.6 ps,
because no tree net near it arrives early enough.

The register tree itself spreads over 159 ps. Its late end is a set of leaves
along the partitions' north edges, which the tree builder feeds over long wires
in the narrow channel under the spine. Late leaves and clock gates move to an
earlier net under the same gate where one lies near enough, which took the
latest register from 602 to 523 ps before the delay buffers.

================================= ============== ==============
figure (SS)                       previous tree  this run
================================= ============== ==============
core_clk setup WNS after the tree  -205.2 ps      +3.6 ps
hold WNS after the tree            4.9 ps         +10.2 ps
top register insertion             546.6 ps       622.8 ps
skew over top and partition flops  211.8 ps       158.8 ps
insertion over all flops           609.5 ps       622.8 ps
partition pins                     216 to 370 ps  327.6 to 329.5 ps
hold buffers at the tree           8,428          10,190
================================= ============== ==============

Skew and insertion both stay over the specification's 100 ps and 595 ps. The
cause is now the top's own register tree, not the partition pins.

Global route
------------

Global routing on M2 to M7 cleared its overflow after 11 extra iterations::

    M2             2122936        287578           13.55%             0 /  0 /  0
    M6             1513116        204772           13.53%             0 /  0 /  0
    M7             1356602         12827            0.95%             0 /  0 /  0
    Total         11826360       1100284            9.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 724503 um

Repair on the router's parasitics then added 2,141 hold buffers and left::

    route: setup -137.7 ps, hold -4.8 ps at global route

Every setup miss is a west-edge scan output of an eastern partition
(``scan_out[16]``, ``[14]``, ``[12]``). The partition's arc to its scan output
counts its own tree, its scan flop and the internal wire to the pin (370 ps at
no load, 450 ps at the 31 fF that the pin sees), and the 530 um of top wire to
the west edge takes about 500 ps on the global route. The hold misses are the
ingress pin flops, whose clock comes later than the mean arrival that the input
budget counts from. The level figures (``checks/level_figures.py`` on
``6_2_grt.odb``) are 55,168 cells, 55.3% utilisation against 54%, 7.6% SLVT and
10 um channels.

Detailed route and GDS
----------------------

The route stage allows five passes of the detailed router, which ended with
two markers::

    [INFO DRT-0199]   Number of violations = 20084.
    [INFO DRT-0199]   Number of violations = 3550.
    [INFO DRT-0199]   Number of violations = 2659.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M2     M3
    Metal Spacing        0      1
    Short                1      0

The first pass took about 45 minutes at 12 threads and 30 GB, the other four
together about 20. The trial on four threads had left 19,132 markers after its
first pass, most of them shorts and end-of-line spacing on M2 and M3. The
top's ECO stage repairs no timing yet. It renames 61 buffers of the tree
script, which shared their names with their nets or carried a minus sign, and
which the sign-off's Verilog reader and the SPEF reader had rejected in the
first sign-off attempt on this database. The stream holds the partition's
layout eight times and the five SRAM masters as black boxes (221 cells, no
error). Routed and extracted, the flow's report gives:

================================ ============== ==============
figure                           SS             FF
================================ ============== ==============
setup, func                      -47.9 ps       +33.7 ps
hold, func                       +4.3 ps        -9.2 ps
setup TNS, func                  -2,173 ps
top register insertion / skew    613.3 / 192.9 ps
================================ ============== ==============

The worst setup paths are the west-edge scan output ``scan_out[16]`` (-47.9
ps) and ``u_cell_cut`` data registers (-44.9 ps). The hold misses at FF are
``u_egress`` cell-buffer flags (-9.2 ps).

=============== ===========
stage           time
=============== ===========
synthesis       1 min
floorplan, grid 0.3 min
scan            2 min
placement       3 min
clock tree      5 min
global route    22 min
detailed route  65 min
finish, GDS     2 min
=============== ===========

Sign-off
--------

``signoff run signoff/hopea_pwe.toml -j 10`` took 53 minutes and ended with::

    SIGNOFF FAIL hopea_pwe (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, routing,
    power, ir, lvs, slack, clocks, electrical, levels, record

Lock, size, design, bench, coverage, mutants, placement, grid, crossings, DRC,
parasitics, corners, constrained, exceptions, sdc, macros and goals pass.
These items fail:

======================== =================================================== ==========================================
item                     figure                                              cause
======================== =================================================== ==========================================
gatesim                  every run fails on the final netlist                five SRAMs clocked from gated nets
equiv macros             5 of 2,848 macro inputs differ                      the same five clock pins
power, ir                not run                                             they need the workload to pass
setup/func/SS            -44.9 ps on 150 endpoints                           ``u_pw_check.pl_kind`` to ``u_cell_cut``
output_setup/func/SS     -47.9 ps on ``scan_out[16]`` and one more           530 um to the west-edge scan pins
hold/func/FF             -9.2 ps on 9 endpoints                              ``u_egress`` flags, no ECO repair yet
hold/func/TT             -0.3 ps on one scan input
slew                     31 pins over 320 ps at SS, worst 447 ps             no ECO repair yet
port_buffers             152 lane ports without a top buffer                 lane nets kept untouched at the top
lvs shorts, routing      one M2 short, one M3 spacing marker                 the markers left by the capped route
clocks                   port skew 96 ps on one register, clock slew 92 ps   late leaves of the top's register tree
levels                   the partition's report fails                        it also predates the AHB bridge change
record                   no row in runs/signoff.csv                          recorded once the gate-level runs pass
rtl                      188 registers and 469 macro inputs differ           layout older than the RTL, packed rows
structure                three unread AHB inputs                             an [[allow]] entry was added after the run
======================== =================================================== ==========================================

The gate-level benches fail on the final netlist and pass on the synthesized
one. The tree script hangs five of the eight buffer SRAMs on tree nets below
clock gates of unrelated registers (``u_cell_cut.cc_data``,
``u_vc_lookup.cmd_data``, ``u_buf_mgr.store_cell`` and ``u_egress.cell_data``),
because it picks a feed by arrival alone. Those banks are then written and
read only when the other enable is high, and cells are lost::

    BENCH FAIL at 974210: port 4 sent a cell that is in no VC queue: header 56e8def2 ...

Equiv shows the same five clock pins. With the five pins put back on
core_clk in a copy of the final netlist, all 32 bench runs pass.
``flow/cts_hopea_pwe.tcl`` now offers only ungated tree nets to an SRAM, which
has not yet run through the flow. Power and IR need the workload to pass on the
final netlist and did not run.

Not checked
-----------

Flat timing and the lane report ran and failed before any timing, because
3,253 drivers of the stitched SPEF carry no parasitics. The cause was not
analysed. The top's pclk skew and insertion per port were not measured.

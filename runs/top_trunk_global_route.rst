Top clock trunk and global route
================================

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

Detailed route
--------------

The route stage allows five passes of the detailed router. Its first pass had
not ended after 30 minutes at 12 threads, with 3,968 markers at a fifth of the
die. On the trial with four threads the first pass took 45 minutes at 23 GB
and ended with 19,132 markers, most of them shorts and end-of-line spacing on
M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    Short                0      2   1731     77    550      6    274 ...
    eolKeepOut           0      0   5148      0    774      0    566 ...

Global usage is low everywhere (M2 13.6%), so the markers come from local
crowding: pin access at the SRAM and partition pins and the rows under the
spine. The ECO stage of the top passes the routed database on unchanged, and
the top's GDS, reports and sign-off follow once the route ends.

================ ===========
stage            time
================ ===========
synthesis        1 min
floorplan, grid  0.3 min
scan             2 min
placement        3 min
clock tree       5 min
global route     22 min
================ ===========

Not checked
-----------

The top's detailed route had not finished when this record was written, so
the ECO, fill, GDS, extracted timing, IR drop, DRC, LVS and the full sign-off
of the top have not run. Flat timing across both levels and the lane report
need the top's extracted parasitics and have not run either.

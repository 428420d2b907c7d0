Third top build, second ECO
===========================

The third top build's routed database (``6_3_route.odb``, runs: third top
build) went through the ECO stage again with the scripts of commit c13b0ab,
then fill, GDS and the final reports (``make -f flow/flow.mk LEVEL=hopea_pwe
THREADS=10 gds report``; only the ECO and later stages ran, every earlier
stamp held). The partition is the signed-off one (layout of 25c3d5b).

What changed in the ECO stage
-----------------------------

- The detailed route runs in sessions of its own (``flow/eco_route_hopea_pwe.tcl``).
  The repair writes ``6_4_eco_open.odb`` with the changed nets off their wires
  and their global route guides in the database; each route session reads it,
  and a route that stops on DRT-1231 (a pin without access point) takes the
  wires off every net of that pin's cell, writes the database back and ends
  with status 3, on which the make recipe starts the next session (eight at
  most). In the first ECO, the router that was kept in the same session after
  DRT-1231 began its next route with the 1,411 markers of the stopped pass and
  ended on the same 1,411; the sign-off's DRC, LVS and routing checks found
  that layout clean.
- Useful skew: a top flop whose setup miss is over 20 ps (SKEW_MISS) gets a
  chain of BUFx4_ASAP7_75t_L delay buffers, about 24 ps each at SS, between its
  tree leaf and its clock pin, enough to bring its slack 30 ps (SKEW_MARGIN)
  past zero, at most four stages, one chain per leaf with each flop on the
  stage it needs. A flop is left alone when the paths it launches have less
  room than the delay; the hold repair that follows sees the later clocks.
- The ECO's setup repair aims 20 ps past zero (0 before), since the first
  ECO lost 30 ps from its estimate to extraction on the cfg read path.

The final stage (commit 11bfd24) gives a net that is named like a cell a
suffix: the skew buffers drove nets of their own name, and the scan shift
run's Icarus compile of the first final netlist of this ECO stopped on the
second declaration. 18 nets were renamed. Fill, GDS and the reports were
made again from the same ECO database; the figures below are of that final
database.

ECO repair
----------

From ``6_4_eco.log``::

    eco: extracted SS setup -71.4 ps, hold 0.7 ps
    eco: extracted FF setup 137.5 ps, hold -32.7 ps
    eco: skew u_cfg_bus.host_rdata\[12\]$_DFFE_PP_ setup -71.4 ps, launched paths 686.6 ps, hold 38.249153 ps: 4 stages
    ...  (six flops of u_cfg_bus.host_rdata, on five leaves, 18 buffers)
    eco: skewed SS setup -5.7 ps, hold -78.2 ps
    eco: skewed FF setup 137.5 ps, hold -53.4 ps
    eco: repaired SS setup 3.2 ps, hold 24.0 ps
    eco: repaired FF setup 135.1 ps, hold -19.2 ps
    eco: 1652 cells added, 4 resized
    eco: 3204 nets to route again

The skew chains took the six worst cfg read endpoints (-71.4 to -38.9 ps)
to -5.7 ps at once. They cost hold at SS (-78.2 ps on the same flops), which
the hold repair took back with 1,598 hold buffers in all, while the setup
repair reached +3.2 ps and no further (the resizer reported setup misses it
could not repair). Hold at FF stayed at -19.2 ps on the estimate (the resizer
reported hold checks that it could not repair within its margin).

Detailed route
--------------

The first route session stopped after about eight minutes on the same pin as
in the first ECO (``u_buf_mgr.store_data[241]/SE``, DRT-1231), took the five
nets of that flop off their wires and ended with status 3. The second session
routed through in 88 minutes at 10 threads, up to 28 GB::

    [INFO DRT-0199]   Number of violations = 4171.
    [INFO DRT-0199]   Number of violations = 1593.
    [INFO DRT-0199]   Number of violations = 1528.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Extracted after the route, in the same session::

    eco: routed SS setup -8.7 ps, hold 20.8 ps
    eco: routed FF setup 133.4 ps, hold -18.7 ps

Final reports
-------------

``6_final.func.ss.rpt`` and ``6_final.func.ff.rpt`` (extraction of the final
database, constraints of the func mode):

=============================== ================== ==================
figure                          first ECO (9c0865e) this ECO (c13b0ab)
=============================== ================== ==================
setup at SS, worst              -68.8 ps           -11.7 ps
setup at SS, TNS                -493.8 ps          -182.5 ps
worst setup endpoint            host_rdata[12]     pin_beat[49]
hold at FF, worst               -10.5 ps           -10.6 ps
hold at FF, TNS                 -69.5 ps           -68.8 ps
shift mode                      met                met
=============================== ================== ==================

Every setup miss left at SS is an ingress pin flop (``pkt_data`` to
``u_ingress.pin_beat``): the input arrives 578 ps after the mean clock
arrival (the input budget), passes ten hold buffers and reaches a flop whose
clock comes 52 ps before that mean at SS. At FF the same flop's clock comes 67
ps after the mean (387.1 against 320.6 ps), so its hold check asks for the
buffers that its setup check at SS cannot afford: the same flops miss hold at
FF in the final report (``pin_beat[61]`` -10.1 ps). Why their leaf moves
against the mean from SS to FF was not analysed; the mean is taken over the
top's register tree and the partitions' trees, and the share of wire delay,
which is the same at both corners, differs between them. The worst hold miss
at FF is the scan input of ``u_cell_cut.cc_data[380]`` (-10.6 ps).

Sign-off
--------

``signoff run signoff/hopea_pwe.toml -j 10 --record`` at commit 11bfd24 on
this layout took 64 minutes and ended SIGNOFF FAIL: 24 checks passed, grid
and IR failed, and rtl, slack and clocks are open (their misses stand in
``signoff/pending``):

- grid: the 36 supply pins of the 18 skew buffers are on no net. The ECO
  makes the buffers do-not-touch, and ``global_connect`` skips such cells
  (ODB-0383), both in the ECO and in the final stage. IR could not run, since
  the currents of those buffers cannot be counted. The final stage of commit
  383646b clears the flag before its supply ties; run on a copy of this ECO
  database (``build/flow/hopea_pwe_fin8``) it ties all 36 pins, and
  ``signoff run ... --only grid -D top=build/flow/hopea_pwe_fin8`` passes
  (7 of 7 items). ``--only ir`` on the same folder reads a static drop of
  1.8804% of VDD (13.2 mV) against 1.75%, at ``clkbuf_4_4__f_regs_root_regs``
  (94.9, 202.2 um), the spot of the first ECO's layout.
- rtl: ``u_buf_mgr.write_fields`` differs and the partition reset inputs of
  ``u_port1`` to ``u_port7`` have no partner (one ``port_rst_n`` flop for
  eight partitions; runs: third top build).
- slack: setup -11.7 ps at SS on 37 endpoints (0.18 ns in all), all of them
  ingress pin flops; hold -10.6 ps at FF on 12 endpoints in both modes.
- clocks: 68 of 10,019 clock pins over 60 ps at TT (worst 112.3 ps), as on
  the first ECO's layout.

DRC, LVS, routing, the gate-level benches (16 of 16), equivalence, power
(152.0 mW at the workload), electrical, macros and the level check passed.
The own checks, with the signed-off partition: the scan shift through all 18
chains passes; flat timing misses (core_clk setup -29.6 ps at SS and hold
-15.4 ps at FF, both on the ingress pin flops; core_clk skew 223.0 ps and
insertion 619.9 ps at SS, counting the SRAM clock pins; pclk skew 104.1 to
104.3 ps at SS on every port against 80 ps); the lane report misses by 1.0
ps at SS (txd0[8] falling, 10 line edges over 70 ps) and meets at FF (37.5
ps); the level figures of ``6_final.odb`` pass (53.3% utilisation against
54%, 15.2% SLVT, 60,394 cells, 10 um channels). The flat run reads the partitions'
netlists and parasitics in place of their timing views; why its setup
figure (-29.6 ps) differs from the sign-off's (-11.7 ps) was not traced.

Excerpts: ``runs/hopea_pwe_third_build_eco_excerpts.txt``. Pictures of
``6_final.odb``: ``runs/images/hopea_pwe_final3.png`` and
``runs/images/hopea_pwe_final3_clock.png`` (clock nets and buffers alone).

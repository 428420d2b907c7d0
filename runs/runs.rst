Runs
====

Timing is the setup slack of the worst core_clk path in func mode at SS with
placement parasitics, unless a row says otherwise. Hold is the worst hold slack
at the same point. TNS counts every clock of the mode, including the lane (txc)
paths, which mean little before a clock tree exists. Overflow is global routing
overflow, DRC the router's markers.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - pwe_port
     - 4f86a86
     - synthesis
     -
     -
     -
     -
     -
     - 24,785
     - PORT_VCS = 21
     - port_vcs_sizing.rst
   * - pwe_port
     - 521d481
     - placement
     - -16.7
     - -2,288
     - met
     -
     -
     - 25,130
     - 6,366 um2 core, 59.7%
     - place_first.rst
   * - hopea_pwe
     - 46509a6
     - placement
     - -183
     - -13,900
     - met
     - 0 after 4 extra iterations
     -
     - 37,582
     - 136,835 um2 core, 54.3%
     - place_first.rst
   * - hopea_pwe
     - store change (working tree)
     - placement
     - -39.5
     - -21,900
     - met
     - 0 after 11 extra iterations
     -
     - 39,196
     - 150,636 um2 core, 54.4%
     - top_place_cts.rst
   * - hopea_pwe
     - store change (working tree)
     - clock tree
     - -205.2
     - -1,230
     - -4.1 at FF
     -
     -
     - 49,877
     - 55.1%
     - top_place_cts.rst
   * - pwe_port
     - partition back-end commit
     - routed, extracted, signed off once
     - -40.5
     - -526 (core_clk)
     - -1.3 at FF
     - 0
     - 0
     - 27,880
     - 64.0 x 113.1 um core, 56.4%
     - pwe_port_first_route.rst
   * - pwe_port
     - 951d2b3
     - routed, ECO, extracted, full sign-off
     - -12.6
     - -429 (core_clk)
     - +1.9 at FF
     - 0
     - 0
     - 29,643
     - 64.0 x 113.1 um core, 58.4%
     - pwe_port_second_route.rst
   * - hopea_pwe
     - 4369a6d
     - clock tree
     - +3.6
     -
     - +10.2
     -
     -
     - 52,804
     - 150,637 um2 core
     - hopea_pwe_first_route.rst
   * - hopea_pwe
     - 4369a6d
     - global route
     - -137.7
     - -2,026
     - -4.8
     - 0 after 11 extra iterations
     -
     - 55,168
     - 150,637 um2 core, 55.3%
     - hopea_pwe_first_route.rst
   * - hopea_pwe
     - 4ca3eb4
     - routed (five passes), extracted, full sign-off
     - -44.9 (sign-off)
     - -2,173 (flow report)
     - -9.2 at FF
     - 0
     - 2
     - 55,168
     - 150,637 um2 core, 55.3%
     - hopea_pwe_first_route.rst
   * - pwe_port
     - 902a479
     - global route
     - +22.4
     - 0
     - +10.0
     - 0
     -
     -
     - 64.5 x 114.2 um core
     - pwe_port_third_route.rst
   * - pwe_port
     - 902a479
     - routed, ECO, full sign-off
     - +2.2 (sign-off)
     - 0
     - +9.2 at FF
     - 0
     - 0
     - 29,568
     - 64.5 x 114.2 um core, 57.1%
     - pwe_port_third_route.rst
   * - hopea_pwe
     - 8c1db4b
     - clock tree
     - -49.7
     -
     - -1.0
     -
     -
     -
     - 159,490 um2 core
     - hopea_pwe_second_build.rst
   * - hopea_pwe
     - 8c1db4b
     - global route (stopped before detailed route)
     - -139.3
     - -1,225
     - -54.4
     - 0 after 13 extra iterations
     -
     - 66,380
     - 159,490 um2 core, 53.6%
     - hopea_pwe_second_build.rst
   * - pwe_port
     - 25c3d5b
     - second ECO (clock wires), full sign-off, SIGNOFF PASS
     - +3.5 (sign-off)
     - 0
     - +3.5 at FF
     - 0
     - 0
     - 29,609
     - 64.5 x 114.2 um core, 57.1%
     - pwe_port_third_route.rst
   * - hopea_pwe
     - 4bc96ea
     - global route, after repair
     - -93.6
     - -691
     - -16.8
     - 0 after 9 extra iterations
     -
     -
     - 159,490 um2 core
     - hopea_pwe_third_build.rst
   * - hopea_pwe
     - 4bc96ea
     - detailed route, extracted (SS and FF), before the ECO
     - -71.4
     -
     - -32.7 at FF
     - 0
     - 1
     - 58,742
     - 159,490 um2 core, 53.3%
     - hopea_pwe_third_build.rst
   * - hopea_pwe
     - 670c2bc
     - global route, after repair (tree variant, not kept)
     - -120.4
     -
     - -24.5
     -
     -
     -
     - 159,490 um2 core
     - hopea_pwe_third_build.rst
   * - hopea_pwe
     - 9c0865e
     - ECO, routed and extracted (SS and FF)
     - -68.8
     -
     - -18.8 at FF
     -
     - 1,411 router markers kept from a stopped pass; sign-off DRC clean
     - 58,742 before the ECO, 1,570 added
     - 159,490 um2 core
     - hopea_pwe_third_build.rst
   * - hopea_pwe
     - bc42e8b
     - final (fill, GDS), full sign-off, SIGNOFF FAIL (rtl, setup, hold, clock slew, IR)
     - -68.8 (sign-off)
     - -494
     - -10.5 at FF
     -
     - 0 (sign-off DRC and LVS)
     - 60,312
     - 159,490 um2 core, 53.3%
     - hopea_pwe_third_build.rst
   * - hopea_pwe
     - c13b0ab
     - second ECO (useful skew, route in fresh sessions), routed and extracted (SS and FF)
     - -8.7
     - -9.6
     - -18.7 at FF
     -
     - 0
     - 60,394 final
     - 159,490 um2 core
     - hopea_pwe_third_build_eco.rst
   * - hopea_pwe
     - 11bfd24
     - final (fill, GDS), full sign-off, SIGNOFF FAIL (grid, IR not measured; rtl, setup, hold, clock slew open)
     - -11.7 (sign-off)
     - -182.5
     - -10.6 at FF
     -
     - 0 (sign-off DRC and LVS)
     - 60,394
     - 159,490 um2 core, 53.3%
     - hopea_pwe_third_build_eco.rst
   * - pwe_port
     - ccf559b
     - sign-off again of the layout of 25c3d5b, SIGNOFF PASS
     - +3.5 (sign-off)
     - 0
     - +3.5 at FF
     - 0
     - 0
     - 29,609
     - 64.5 x 114.2 um core, 57.1%
     - pwe_port_third_route.rst
   * - pwe_port
     - 7c67b49 (working tree)
     - RTL with the lane assertions, function checks: lock, design, bench, coverage and mutants pass, goals ERROR (no die area without a layout)
     -
     -
     -
     -
     -
     -
     -
     - lane_exceptions.rst
   * - hopea_pwe
     - 7c67b49 (working tree)
     - RTL with the lane assertions, ports stand-in: lock, design and bench pass
     -
     -
     -
     -
     -
     -
     -
     - lane_exceptions.rst
   * - hopea_pwe
     - 2347446 (working tree)
     - own flat timing on the layout of 11bfd24 (partition 25c3d5b): shift timed on all 47,533 core_clk registers, budgets from sign-off's reference registers; FAIL (setup, hold, clock skew and insertion, txc)
     - -11.7 (flat)
     -
     - -10.6 at FF
     -
     -
     -
     -
     - flat_check_modes.rst
   * - hopea_pwe
     - 2347446 (working tree)
     - RTL with a second register on the cfg read return, ports stand-in, function checks: lock, design, bench, coverage and mutants pass, goals ERROR (no die area without a layout)
     -
     -
     -
     -
     -
     -
     -
     - cfg_read_stage.rst
   * - pwe_port
     - 2347446 (working tree)
     - the same RTL, function checks: lock, design, bench, coverage and mutants pass, goals ERROR (no die area without a layout)
     -
     -
     -
     -
     -
     -
     -
     - cfg_read_stage.rst
   * - pwe_port, hopea_pwe
     - 60516c2 (working tree)
     - fullset vectors with a four-cell wait for the even VCs, function checks (hopea_pwe with the ports stand-in): lock, design, bench, coverage and mutants pass on both, partition mutants 28 of 30 (survivor 12 caught), top 28 of 30 and 19 of 20 as before, coverage unchanged
     -
     -
     -
     -
     -
     -
     -
     - mutant_survivors.rst
   * - pwe_port
     - 6fb378c, 9dd0bb2
     - fourth layout: SLVT tree, line registers beside the lane, lane cells in a fixed pattern and SLVT; full sign-off at 9dd0bb2, SIGNOFF PASS (27 checks)
     - +1.7 (sign-off)
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 28,932
     - 64.5 x 114.2 um core, 56.7%
     - pwe_port_fourth_route.rst
   * - hopea_pwe
     - 9dd0bb2
     - fifth build, tree stage and global route on the fourth partition; route stopped by its guard (hold -56.4 at global route)
     - -28.9 (global route)
     -
     - -56.4 at FF
     - 0
     -
     - 58,231 (tree stage)
     - 53.5%
     - hopea_pwe_fifth_build.rst
   * - hopea_pwe
     - 9df107e
     - fifth build, second tree stage and global route (no repair_clock_nets, trunk allowance 15 ps, pin flops ahead of the mean); detailed route started, not finished
     - -43.7 (global route)
     -
     - -13.6 at FF
     - 0
     -
     - 55,122 (tree stage)
     - 53.3%
     - hopea_pwe_fifth_build.rst
   * - hopea_pwe
     - aea6836
     - fifth build, third tree stage (pin flops moved to 20 ps ahead of the mean), global route, detailed route (96 min, 40 markers), ECO (route stopped twice on DRT-1231, the third session left one marker) and final stage; flow's own report on final parasitics
     - -54.3 (global route); +3.0 (ECO repair, route parasitics); -23.9 (final, pin_beat flops)
     -
     - -11.0 at FF (global route); -9.0 at FF (ECO repair); +5.1 at FF (final)
     - 0
     - 40 (route), 1 (ECO)
     - 57,459 (global route)
     -
     - hopea_pwe_fifth_build.rst
   * - hopea_pwe
     - 202f1cd
     - partition Liberty views against flat timing on the layout of 11bfd24 (partition 25c3d5b), one path per class, setup at SS and hold at FF; views optimistic by 47.9 (pin to flop, SS), 17.7 (lane, SS) and 8.8 (pin to flop, FF), no crossing through a partition pin
     -
     -
     -
     -
     -
     -
     -
     - liberty_vs_flat.rst
   * - hopea_pwe
     - d365d3b
     - partition Liberty views against flat timing on the fifth build's layout (partition 9dd0bb2): views optimistic by 35.7 (pin to flop, SS), 5.4 (flop to pin, SS), 7.6 (lane, SS), 6.4 and 5.1 (FF hold), lane at FF -0.4; no crossing through a partition pin
     -
     -
     -
     -
     -
     -
     -
     - liberty_vs_flat.rst
   * - hopea_pwe
     - d365d3b
     - fifth build, second ECO on a copy of the routed database: parasitics before the SDC, routed-slew buffers (19), clock part (29 port registers behind 9 delay chains, 24 leaves split among 38 twins); repair +3.8 at SS and +4.6 at FF on route parasitics; ECO route 9,096, 3,076, 9,220, 3,092 and 2,646 markers after passes 0 to 4, still running at the stop
     - +3.8 (ECO repair, route parasitics)
     -
     - +4.6 at FF (ECO repair)
     -
     - 2,646 (ECO route, pass 4)
     - 1,931 added
     -
     - hopea_pwe_fifth_build.rst
   * - hopea_pwe
     - d7a50b3
     - sixth build, floorplan with the frozen outline (948 rows, die 161,394 um2), placement and tree stage; levels +13.9 / +12.6, packet stream pin flops -36.8 to +31.0 at SS, 5,693 hold buffers, 60 clock pins over 80 ps at SS; routing not started
     - -2.3
     - -2.8
     - +24.7 at SS
     -
     -
     - 56,078
     - 161,394 um2 die
     - hopea_pwe_sixth_build.rst
   * - pwe_port, hopea_pwe
     - aa27d9c
     - testbench reset tests (minimum-length resets alone and together, in each cycle of the FIFO and AHB crossings, from random states) and tests of meeting requests, function checks (hopea_pwe with the ports stand-in): lock, design, bench, coverage and mutants pass on both, coverage unchanged, mutants 28 of 30 on both and 19 of 20 (top) and 20 of 20 (partition) in control logic, bench 295 us simulated (204 before)
     -
     -
     -
     -
     -
     -
     -
     - reset_tests.rst
   * - hopea_pwe
     - 49d1561
     - full sign-off of the fifth build's final layout: SIGNOFF FAIL, 21 checks pass (DRC, LVS, IR 0.79%, crossings, equiv, gatesim among them); setup -23.9 at SS on the packet stream pins, port-register skew 51.0 against 44.5 ps, 214 register clock pins over 60 ps at TT, one data slew, one route marker, die 161,562 against 161,400 um2, four stale pending rows; own checks: lane report, level figures and reset check pass, flat timing fails (skew 308.9, insertion 670.6 ps at SS, SRAM windows)
     - -23.9
     - -433.6
     - +5.1 at FF
     -
     - 1 (sign-off routing check)
     - 59,204 placed
     - 161,562 um2 die
     - hopea_pwe_fifth_build.rst
   * - hopea_pwe
     - 767d1f5
     - seventh build, clean rebuild (partition equal to the fourth), tree stage with gate clones, leaf splits and a second pin-flop pass; levels -5.1 / -3.0, packet stream pin flops -28.0 to -16.5 at SS, 3,544 hold buffers, 42 clock pins over 80 ps at SS
     - +4.7
     - 0.0
     - +23.1 at SS
     -
     -
     - 54,040
     - 161,394 um2 die
     - hopea_pwe_seventh_build.rst
   * - pwe_port
     - 767d1f5
     - rebuild from an empty build folder with the scripts of 9dd0bb2 (unchanged since), sign-off: SIGNOFF PASS, 27 checks, figures equal to the fourth routed partition's
     - +1.7
     -
     - +6.9 at FF
     - 0
     - 0
     - 28,932 routed
     - 7,754 um2 die
     - hopea_pwe_seventh_build.rst
   * - hopea_pwe
     - 767d1f5
     - seventh build, global route and repair (1,567 hold buffers); levels -15.7 / -11.2, packet stream pin flops -43.8 to -28.6 at SS, 70 clock pins over 80 ps at SS; stopped by the route gate (hold worse than 20 ps), detailed route started from it at 3ebc282
     - -49.2
     - -232.4
     - -26.2 at FF
     - 0
     -
     -
     - 161,394 um2 die
     - hopea_pwe_seventh_build.rst
   * - hopea_pwe
     - 3ebc282
     - seventh build, detailed route from the saved global route (12 threads, 2 h 11 min, 31.6 GB): 29,261 markers after the first pass, 196 after the sixth, left to the ECO
     -
     -
     -
     - 0
     - 196
     -
     - 161,394 um2 die
     - hopea_pwe_seventh_build.rst
   * - hopea_pwe
     - 3ebc282
     - seventh build, ECO repair on the route's parasitics: from -59.4 ps setup at SS and -20.3 ps hold at FF to +20.0 / +10.0 ps, 1,642 cells, 20 resized, 3,231 nets to route again; ECO route stopped twice on pins without access points (DRT-1231), its third session stopped in its second pass for the eighth build; no final stage
     - +20.0 (repair)
     -
     - +10.0 at FF (repair)
     -
     - 8,552 (first pass, third session)
     -
     - 161,394 um2 die
     - hopea_pwe_seventh_build.rst
   * - hopea_pwe
     - 3ebc282
     - seventh build, routed tree read before the ECO (diagnostic, SS, extracted): registers 342.9 to 594.8 ps, late end below tree nets that carry the SRAM clock wires (all 14 feeds on upper tree nets, 22.9 to 124.7 um away)
     -
     -
     -
     -
     -
     -
     -
     - hopea_pwe_seventh_build.rst
   * - hopea_pwe
     - 6296d05
     - eighth build, tree stage with each SRAM clock buffer beside its feed's driver (trial on the seventh build's placement, 3 threads, taken as the build's stage): flops of both levels 127.1 / 583.6 ps skew / insertion at SS, 1 of 14 SRAMs outside its window, levels +6.4 / +4.5, packet stream pin flops -28.1 to -6.8 at SS, 3,954 hold buffers, 53 clock pins over 80 ps at SS
     - +3.5
     - 0.0
     - +24.9 at SS
     -
     -
     - 54,390
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 6296d05
     - eighth build, global route and repair (918 hold buffers): levels -7.1 / -6.7, packet stream pin flops -38.1 to -9.9 at SS, worst clock slew 179.1 ps, 72 clock pins over 80 ps at SS; passes the route gate
     - +6.8
     - 0.0
     - -0.9
     - 0
     -
     -
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 6296d05
     - eighth build, detailed route from the installed global route (12 threads, 1 h 37 min, 31.3 GB): 27,194 markers after the first pass, 21 after the sixth, left to the ECO
     -
     -
     -
     - 0
     - 21
     -
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 6296d05
     - eighth build, ECO repair on the route's parasitics: from -13.8 ps setup at SS and -19.3 ps hold at FF to +4.1 / -5.8 ps (hold repair unable to reach its margin on the packet stream pin flops), 36 port registers behind 17 delay chains, 14 clock twins, 1,483 cells, 50 resized, 2,964 nets to route again
     - +4.1 (repair)
     - 0.0
     - -5.8 at FF (repair)
     -
     -
     -
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 100cb31
     - eighth build, ECO stage again with the pin wire step (49 nets opened before the route): the same repair, then the ECO route in one session (12 threads, 1 h 29 min, 31.0 GB), 6,905 markers after the first pass and 0 after the tenth; routed -34.3 ps setup at SS, +1.6 ps hold at FF
     - -34.3
     - -1054.3
     - +1.6 at FF
     -
     - 0
     -
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 100cb31
     - eighth build, final stage (flow/report.tcl): setup -32.3 ps at SS, hold -4.7 ps at FF (func) and -0.1 ps (shift), on the packet stream pin flops; utilisation 53.5%
     - -32.3
     -
     - -4.7 at FF
     -
     - 0
     - 57,155
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 9e76a14
     - eighth build, sign-off (SIGNOFF FAIL, 23 checks passed): setup -32.3 ps at SS, hold -4.7 ps at FF (func) and -4.1 ps (shift), IR drop 2.09%; port skew, clock slew at TT, data slew, routing, DRC, LVS and the die area pass; own checks: flat timing fails (skew 278.4 ps, insertion 650.8 ps at SS), lane report, four-state reset, scan shift and level figures pass
     - -32.3
     - -945.1
     - -4.7 at FF
     -
     - 0
     - 57,155
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 2656e9c
     - ninth build, grid stage to global route (8 threads, 30 min): grid check passes; placement and tree stage as the eighth build's; global route setup +8.7 ps, hold -6.9 ps after repair, no overflow
     - +8.7
     -
     - -6.9
     - 0
     -
     -
     - 161,394 um2 die
     - hopea_pwe_eighth_build.rst
   * - hopea_pwe
     - 3663cbd
     - ninth build, detailed route (12 threads, 1 h 37 min, 31.0 GB): 27,658 markers after the first pass, 45 after the sixth, left to the ECO
     -
     -
     -
     -
     - 45
     -
     - 161,394 um2 die
     - hopea_pwe_ninth_build.rst
   * - hopea_pwe
     - 8d5775f
     - ninth build, ECO stage with the packet stream inputs' hold fit: repair from -10.5 / -19.5 ps to +0.2 / +10.0 ps in session (1,254 hold buffers, 45 chain hold buffers cut before it), ECO route in one session (1 h 35 min, 0 markers); routed setup -5.9 ps at SS, hold -16.3 ps at FF, both on pkt_* inputs
     - -5.9
     - -11.4
     - -16.3 at FF
     -
     - 0
     -
     - 161,394 um2 die
     - hopea_pwe_ninth_build.rst
   * - hopea_pwe
     - 8d5775f
     - ninth build, stream stage: on the ECO route's parasitics 17 pkt_* chain hold buffers cut, 48 moved to SLVT, 22 SLVT added; its route (12 threads, 1 h 12 min) ends on 0 markers; setup and hold at SS / FF on its parasitics, whose clock twins' nets lost their inner nodes (STA-1652)
     - +5.8
     -
     - -0.5 at FF
     -
     - 0
     -
     - 161,394 um2 die
     - hopea_pwe_ninth_build.rst
   * - hopea_pwe
     - 4bf748c
     - ninth build, hold stage (163 threshold-voltage steps on 101 cells, no net routed again) and final stage; final reports, one corner a session
     - +5.0
     -
     - +3.3 at FF
     -
     - 0
     - 57,020
     - 161,394 um2 die
     - hopea_pwe_ninth_build.rst
   * - hopea_pwe
     - 4bf748c
     - ninth build with its hold stage, sign-off: SIGNOFF PASS, 29 checks (run alone; a first run beside the partition's failed levels); partition SIGNOFF PASS at the same commit; own flat check fails core_clk skew and insertion
     - +5.0
     -
     - +3.3 at FF
     -
     - 0
     - 57,020
     - 161,394 um2 die
     - hopea_pwe_ninth_build.rst
   * - hopea_pwe
     - 2f851cb
     - trial placement on an abstract of the placed, unrouted partition; floorplan check passes every item (before: chain 1 end failed, lanes and pclk not judged); not a layout of record
     -
     -
     -
     -
     -
     -
     - 161,394 um2 die
     - floorplan_check_top.rst
   * - hopea_pwe
     - a982ec1
     - testbench outrate run on the RTL (Verilator, seed 1): 6.98 core cycles per cell out with eight ports aligned, 6.90 spread, no idle cell on six or two aligned backlogged lanes (617bf51: 7.71, 7.38, 53 idle cells); function checks at 0165423 pass on both levels
     -
     -
     -
     -
     -
     -
     -
     - dequeue_loop.rst
   * - pwe_port
     - 80c0290
     - fifth routed partition, current RTL, from an empty build folder; sign-off at e78b9ff: SIGNOFF FAIL, 24 checks pass; structure and crossings failed on the configuration (mended, both pass with --only), die area 8,189.9 against 7,760 um2
     - +20.4
     -
     - +7.1 at FF
     - 0
     - 0
     - 30,162
     - 68.5 x 119.6 um die, 56.2%
     - pwe_port_fifth_route.rst
   * - pwe_port
     - 8701862
     - trials to the tree stage in the frozen outline (same synthesis, 4 to 6 threads): scripts of 0291213 2,047 hold buffers, 59.7%; chains by clock gate with HB1xp67 and no dummy loads 114 hold buffers, 57.4%, core_clk skew 27.6 ps at SS
     - +6.6
     - 0.0
     - +8.7
     -
     -
     - 29,014
     - 66.6 x 116.4 um die, 57.4%
     - partition_outline.rst
   * - pwe_port
     - 8701862
     - sixth start, frozen outline, 12 threads: global route without overflow, 4,258.5 um2 (57.8%); one hold miss left (-0.643 ps on a scan link); detailed route stopped after three passes (18,959, 5,103, 4,547 markers)
     -
     -
     - -0.6
     - 0
     - 4,547
     -
     - 66.6 x 116.4 um die, 57.8%
     - partition_outline.rst
   * - pwe_port
     - 11a5cfd
     - seventh start, BUFx10 root and BUFx6f leaves: global route without overflow, 4,215.1 um2 (57.2%), 46 hold buffers at global route; core_clk 203.9 / 29.3 ps insertion / skew at SS after the tree
     - +5.4
     -
     - +10.1
     - 0
     -
     -
     - 66.6 x 116.4 um die, 57.2%
     - partition_outline.rst
   * - pwe_port
     - 6cedec3
     - eighth start, RTL of 6cedec3, 12 threads: routed in nine passes to 0 markers, ECO without change; its sign-off did not finish, because the build folder was lost with the machine
     - +12.5
     - 0.0
     - +6.8
     - 0
     - 0
     - 29,193 with taps
     - 66.6 x 116.4 um die, 56.9%
     - partition_outline.rst
   * - pwe_port, hopea_pwe
     - 9ab39c9
     - held case (the lane stopped 14 times inside a cell of 21 contending VCs, TATs against the lane's departures and unmoved under T writes), function checks: design and bench pass on both, partition coverage and mutants pass, 28 of 30 (survivors 19 and 22 of 6cedec3 caught, 16 and 28 left) and 20 of 20 in control logic, coverage unchanged; top mutants 28 of 30 and 19 of 20 (survivors 11, 22 and 106, as at a90e810)
     -
     -
     -
     -
     -
     -
     -
     - mutant_survivors.rst
   * - pwe_port
     - b0363b9
     - ninth start, the eighth repeated from an empty build folder on another machine (RTL and scripts of 6cedec3, 12 threads), every flow figure the same; SIGNOFF PASS at b0363b9 (28 checks), floorplan check and level figures pass
     - +12.5
     - 0.0
     - +6.8
     - 0
     - 0
     - 29,193 with taps
     - 66.6 x 116.4 um die, 56.4% by the level figures
     - partition_outline.rst
   * - hopea_pwe
     - 6cedec3
     - tenth build, RTL of 6cedec3 on the ninth start's views, 8 threads: floorplan check of the placement passes; tree stage core_clk 619.2 / 139.1 ps insertion / skew at SS over both levels, 4,410 hold buffers, 2,589 lockup latches; global route without overflow, then stopped on its guard after the repairs at setup -744.7 ps and hold -224.1 ps (levels' mean -45.6 ps, regs_root slew 201.5 ps at SS); detailed route not started
     - -744.7
     -
     - -224.1
     - 0
     -
     -
     - 161,394 um2 die, 52.8% at placement
     - hopea_pwe_tenth_build.rst
   * - pwe_port
     - caeaa51
     - ninth start rebuilt from an empty build folder on a new machine (RTL and scripts of 6cedec3, 12 threads, 1 h 46 min): final reports repeat the ninth start's figures; its views committed under views/pwe_port
     - +12.5
     -
     - +6.8
     - 0
     - 0
     -
     - 66.6 x 116.4 um die
     - hopea_pwe_eleventh_build.rst
   * - hopea_pwe
     - caeaa51
     - trial on early partition views (from the partition's global-route database), 3 threads: reproduces the tenth build's stop, setup -433.4 ps and hold -291.6 ps after the second routing pass; 366 nets detoured round the banks, bank channels 57-59% full at global route
     - -433.4
     - -20,286.8
     - -291.6
     - 0
     -
     -
     -
     - hopea_pwe_eleventh_build.rst
   * - hopea_pwe
     - f47837b
     - eleventh build, RTL of 6cedec3 on the committed views, soft blockages over the bank channels, 8 threads to global route: floorplan check of the placement passes (52.9%); tree stage 587.9 / 126.3 ps insertion / skew at SS, levels' mean +12.5 / +5.2 ps; global route without overflow (9.34%), after the repairs setup -21.7 ps and hold +1.4 ps, inside the guard; levels' mean +23.5 ps at SS at global route
     - -21.7
     - -111.8
     - +1.4
     - 0
     -
     -
     - 161,394 um2 die, 52.9% at placement
     - hopea_pwe_eleventh_build.rst
   * - hopea_pwe
     - f47837b
     - eleventh build, detailed route of its global route (12 threads, 1 h 38 min, peak 29.6 GB): 17,486 / 4,102 / 3,065 / 71 / 4 / 0 markers; extracted at the ECO's start, setup -3.2 ps at SS and hold -19.2 ps at FF; the ECO's first attempt stopped on a clock twin's name (mended in f120650)
     - -3.2
     - -3.2
     - -19.2
     -
     - 0
     -
     - 161,394 um2 die
     - hopea_pwe_eleventh_build.rst

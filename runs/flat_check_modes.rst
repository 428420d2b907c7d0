Flat timing in shift mode and against sign-off
==============================================

The flat timing check was run on the top's layout of record, the final netlist
and SPEF of ``hopea_pwe`` at 11bfd24 with those of ``pwe_port`` at 25c3d5b, in
func and shift at SS and FF. As committed at 2347446 it could not judge shift,
and in func it read worse than sign-off on the same layout (core_clk setup
-29.6 ps at SS against -11.7 ps, hold -15.4 ps at FF against -10.6 ps). Both
causes lay in how the check read the libraries and the SDC, not in the layout.

Both runs used the library and SRAM variables of the Makefile's own checks and
the saved final files of the two levels, and took 31 and 27 minutes::

    env LIB_SLOW="$LIB_SLOW" LIB_FAST="$LIB_FAST" MACRO_LIBS="$MACRO_LIBS" \
      TOP_NETLIST=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final.v \
      TOP_SPEF_SS=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final_SS.spef \
      TOP_SPEF_FF=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final_FF.spef \
      PORT_NETLIST=/var/cache/hopea/save/pwe_port_25c3d5b/6_final.v \
      PORT_SPEF_SS=/var/cache/hopea/save/pwe_port_25c3d5b/pwe_port_SS.spef \
      PORT_SPEF_FF=/var/cache/hopea/save/pwe_port_25c3d5b/pwe_port_FF.spef \
      FLAT_WORK=/var/cache/hopea/flat/work_final sta -no_init -exit checks/flat_timing.tcl

The first run used the script of 2347446 and the second the script as changed
here. The top's func SDC in the working tree differs from 2347446 in two
comments only.

Shift mode
----------

The committed check could not judge shift::

    flat_timing: 34028 register clock pins miss their active clock edge, first u_ahb_bridge.error_c$_DFFE_PP_/CLK

These are 33,772 core_clk pins and 32 pins of each pclkN. A session of its own
traced every core_clk pin to one of 1,355 clock gates (27,280 pins behind
ICGx1_ASAP7_75t_R, 6,492 behind ICGx4_ASAP7_75t_SL), whose SE pin the shift SDC
holds at 1 through scan_en. The pclk pins were not traced, but the library
change below gives them their edge too. OpenSTA's list of disabled arcs gives
for one gate::

    _68338_ CLK GCLK constant SE=1
    _68338_ CLK GCLK when: !ENA*!SE constant SE=1

The kit's gates have three CLK to GCLK arcs, a fall arc under ``(ENA) + (!ENA *
SE)``, a fall arc under ``(!ENA * !SE)`` and an unconditional arc for both
edges. OpenSTA disables an unconditional arc when another arc between the same
pins has a condition that evaluates to 1, and it evaluates conditions as BDDs,
so SE at 1 makes ``ENA + !ENA SE`` true whatever ENA is. Only the first fall
arc is left and GCLK never rises (u_ahb_bridge.error_c: rise arrival -INF, fall
5,552 ps at SS). In func SE is 0, both conditions follow ENA and all three arcs
stay. The shift SDC is right to hold every gate open, so no change to it is
proposed.

The check now reads each cell library that contains clock gates from a copy
without the ``when`` lines of the gate output arcs, which is 60 arcs in the
three SEQ libraries of each corner. A register clock pin that no clock reaches
now fails the check as well as one that misses its active edge. The self-test
case ``flat_shift`` has a flop behind an open ICGx1 and a flop whose clock
scan_mode stops. The committed script failed it on both flops, the changed one
on the stopped flop alone::

    flat_timing: 2 register clock pins miss their active clock edge, first gated/CLK
    flat_timing: shift ss: 1 register clock pins see no clock, first held/CLK

Func difference
---------------

The SDC counts the port budgets from ``at_mean_arrival``, the register nearest
the mean clock arrival over the registers that the helper finds. Sign-off
times the top with the partitions and SRAMs as blocks and leaves both out of
the mean. Read flat in ``sta``, the helper found the partitions' registers and
the SRAM clock pins too, so the mean and the reference register moved. The
arrivals below are from sessions of the committed check's steps on the same
inputs, and sign-off's own figures for its pins are the same to 0.01 ps:

================================ ================================== ===========================
item                             committed check                    sign-off
================================ ================================== ===========================
core_clk registers in the mean   47,533                             9,927
mean at SS, at FF (ps)           517.6, 355.1                       501.7, 361.0
reference at SS                  u_port3/u_fifo_write.g_entry[0].   u_vc_lookup.cmd_data[391]
                                 g_beat[4].stored[32]
its late arrival at SS (ps)      555.7                              537.7
reference at FF                  u_cell_cut.cell_words[7][8]        u_buf_mgr.commit_queue[3]
its early arrival at FF (ps)     330.5                              335.7
================================ ================================== ===========================

A max input delay counts from the reference's late arrival and a min delay
from its early arrival. The reference 18.0 ps later at SS takes pkt_data[49] to
u_ingress.pin_beat[49] from -11.7 to -29.6 ps, and the one 5.3 ps earlier at FF
takes pkt_data[61] to pin_beat[61] from -10.1 to -15.4 ps. The rest of both
paths agrees with sign-off. The latencies of the 9,927 registers that both
count agree to 0.001 ps, so the stitched SPEF and the partition's load on the
top's tree do not enter. The SS and FF SPEF of each level hold the same
parasitics (the partition's files differ in the date line only), and the
delays, uncertainty and derates come from the same SDC. The pclkN budgets of
the scan ports counted from a partition register with a late arrival of
186.7 ps at SS, while at the top alone pclkN reaches no register and the
budget counts from the edge. That made scan_in[11] to scan_in[17] miss by up
to 102.9 ps at SS.

The check now disables the partition pins and holds the SRAM clock pins at 0
while it reads the SDC, and releases both right after. A disabled SRAM clock
pin still takes its clock, hence the case analysis. The helper then picks
sign-off's registers at both corners, and the check prints them::

    flat_timing: func ss: core_clk port budgets count from u_vc_lookup.cmd_data[391]$_DFFE_PP_/CLK
    flat_timing: func ff: core_clk port budgets count from u_buf_mgr.commit_queue[3]$_DFF_P_/CLK

OpenSTA also infers the SRAMs as registers, so the old skew table counted
their 14 clock pins twice (47,547 registers). Neither skew nor insertion moved.

Figures
-------

All figures in ps, worst over the clocks named, from the two runs above. The
sign-off rows are its worst setup and hold over all clocks on the same layout.

=================================== ========= ========= ========= =========
figure                              func SS   func FF   shift SS  shift FF
=================================== ========= ========= ========= =========
core_clk setup, before              -29.6     +130.3    +628.6    +760.9
core_clk setup, after               -11.7     +123.8    +628.6    +760.9
core_clk hold, before               +20.8     -15.4     +24.4     -8.8
core_clk hold, after                +20.8     -10.6     +20.8     -10.6
hclk setup, after                   +609.0    +751.9    +609.0    +751.9
hclk hold, after                    +34.9     +10.4     +34.9     +10.4
pclkN setup, before                 -102.9    +30.5     +749.6    +817.5
pclkN setup, after                  +64.8     +138.8    +64.8     +469.6
pclkN hold, after                   +24.9     +3.5      +24.9     +3.5
txcN setup, after                   -1.0      +33.0
txcN hold, after                    -0.1      +32.5
sign-off setup                      -11.7     +36.4     +609.0    +751.9
sign-off hold                       +9.1      -10.6     +20.8     -10.6
core_clk skew (limit 100)           223.0     173.8     223.0     173.8
core_clk insertion (limit 595)      619.9     467.6     619.9     467.6
pclkN skew (limit 80)               104.3     62.1      104.3     62.1
pclkN insertion (limit 595)         253.0     145.0     253.0     145.0
core_clk registers timed, before    47,547    47,547    13,775    13,775
core_clk registers timed, after     47,533    47,533    47,533    47,533
pins without active edge, before    0         0         34,028    34,028
pins without a clock, after         0         0         0         0
=================================== ========= ========= ========= =========

In shift the newly timed paths set the figures. The pclkN setup of +64.8 ps is
the 889 ps bound from u_fifo_write.g_entry[1].g_beat[0].stored[48], which was
not timed in shift before, to u_line.high_word[17]. The core_clk hold of
-10.6 ps at FF is u_pw_check.pl_data[13] to u_cell_cut.cc_data[380] (SI). Both
are the paths of func. Shift pclkN skew was 103.5 ps at SS over 311 registers
before and is 104.3 ps over 343 now. Each pclkN row gives the worst of the
eight ports.

Open misses
-----------

The check fails in all four sessions, now on figures of the layout alone:

- core_clk setup -11.7 ps at SS (pkt_data[49] to u_ingress.pin_beat[49]) and
  hold -10.6 ps at FF in both modes, the misses that sign-off reports.
- core_clk skew 223.0 ps at SS and 173.8 ps at FF against 100 ps, and
  insertion 619.9 ps at SS against 595 ps, in both modes. The earliest pin is
  the SRAM bank clock of u_buf_mgr.g_group[0].g_stripe[2] at 396.9 ps at SS.
- pclkN skew 104.1 to 104.3 ps at SS on every port against 80 ps.
- txcN setup -0.6 to -1.0 ps at SS on every port (txdN[8], falling edge), and
  hold -0.0 and -0.1 ps at SS on txc2 and txc7 (txdN[0]). Sign-off, which
  times the partition by its Liberty view, gives +11.3 ps setup on txd0[8] and
  +9.1 ps hold on txd7[0]. The difference of about 10 ps on the lanes was not
  traced.

The TT corner was not run, and the lane report, which reads the SDC flat in
the same way, was not changed or run.

Clock gates in the skew, SRAM clock pins apart
----------------------------------------------

After the first full pass the core_clk skew figure was corrected (Hopea-PWE
architecture, section 11). The 100 ps now covers every register and clock gate
clock pin of both levels, counted from the core_clk port, and the SRAM clock
pins are held to a window of their own, 40 to 60 ps ahead of the mean of the
flops that drive them. The check of 60516c2 counted the SRAM clock pins in the
skew and left the clock gates out, so its 223.0 ps at SS was set by an SRAM
bank clock that the tree takes off early on purpose. It also saw only 14 of the
16 SRAM clock pins. The write clock of each register file has no
clock-to-output arc, and OpenSTA does not take it for a register clock.

The check now takes core_clk skew and insertion over the register clock pins
and the clock gate clock pins of the top and all partitions. A clock gate is a
cell whose Liberty view is a ``clock_gating_integrated_cell``, read in the same
pass that copies the gate libraries. Each SRAM clock pin, taken from the views'
clock attribute, is judged against the mean latency of the core_clk flops whose
outputs reach the inputs that its view checks against that pin. pclkN is judged
as before. Every failing item is printed on a line of its own ahead of the
verdict.

The whole check ran once on the same saved files as above, with the script as
changed here, in 21 minutes::

    env LIB_SLOW="$LIB_SLOW" LIB_FAST="$LIB_FAST" MACRO_LIBS="$MACRO_LIBS" \
      TOP_NETLIST=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final.v \
      TOP_SPEF_SS=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final_SS.spef \
      TOP_SPEF_FF=/var/cache/hopea/save/hopea_pwe_11bfd24/6_final_FF.spef \
      PORT_NETLIST=/var/cache/hopea/save/pwe_port_25c3d5b/6_final.v \
      PORT_SPEF_SS=/var/cache/hopea/save/pwe_port_25c3d5b/pwe_port_SS.spef \
      PORT_SPEF_FF=/var/cache/hopea/save/pwe_port_25c3d5b/pwe_port_FF.spef \
      FLAT_WORK=/var/cache/hopea/flatskew/work sta -no_init -exit checks/flat_timing.tcl

The func session at SS prints::

    clock      registers  gates earliest_ps  skew_ps  limit insertion_ps  limit  result
    core_clk       47519   1355       376.8    243.1  100.0        619.9  595.0  FAIL (earliest _68377_/CLK, latest u_cfg_bus.host_rdata[17]$_SDFFE_PP0P_/CLK)
    core_clk_pins            count earliest_ps latest_ps
    top registers             9927       463.6     619.9
    partition registers      37592       497.1     545.6
    top clock gates            363       376.8     479.5
    partition clock gates      992       409.8     459.3

The earliest pin is the clock gate ``_68377_`` (ICGx4_ASAP7_75t_SL), whose CLK
is on ``clknet_leaf_43_regs_root``, a leaf of the top's register tree. In the
netlist 326 of the 363 top gates hang on such leaves and drive their registers
through GCLK, so they come ahead of them. The registers alone span 156.3 ps at
SS and 136.1 ps at FF, and the gates add 86.8 ps and 51.1 ps to that. The other
19 gates of the netlists are on the hclk tree (3 at the top) and on the pclk
trees (2 in each partition).

All figures in ps. The before rows are the second run above, with the check of
60516c2 on the same inputs.

=================================== ========= ========= ========= =========
figure                              func SS   func FF   shift SS  shift FF
=================================== ========= ========= ========= =========
core_clk skew, before               223.0     173.8     223.0     173.8
core_clk skew, after                243.1     187.2     243.1     187.2
core_clk insertion, before          619.9     467.6     619.9     467.6
core_clk insertion, after           619.9     467.6     619.9     467.6
earliest pin, before                396.9     293.8     396.9     293.8
(SRAM u_buf_mgr.g_group[0].
g_stripe[2])
earliest pin, after (``_68377_``)   376.8     280.4     376.8     280.4
core_clk pins, before               47,533    47,533    47,533    47,533
core_clk pins, after (registers     48,874    48,874    48,874    48,874
and 1,355 clock gates)
SRAM clock pins in the window,      2 of 16   6 of 16   2 of 16   6 of 16
after
pclkN skew, worst port              104.3     62.1      104.3     62.1
pclkN insertion, worst port         253.0     145.0     253.0     145.0
items that fail, after              35        12        24        12
=================================== ========= ========= ========= =========

Each SRAM clock pin against its drivers, the same in func and shift. The lead is
the drivers' mean latency less the pin's arrival.

=========================================== ======= ======== ======== ======== ========
SRAM clock pin                              drivers arrival  lead     arrival  lead
                                                    at SS    at SS    at FF    at FF
=========================================== ======= ======== ======== ======== ========
u_buf_mgr.g_group[0].g_stripe[0] clk        141     464.1    36.2     333.4    36.3
u_buf_mgr.g_group[0].g_stripe[1] clk        141     414.9    71.9     308.1    47.8
u_buf_mgr.g_group[0].g_stripe[2] clk        141     396.9    91.0     293.8    62.1
u_buf_mgr.g_group[0].g_stripe[3] clk        45      425.5    73.6     327.2    39.9
u_buf_mgr.g_group[1].g_stripe[0] clk        141     419.5    80.9     316.5    53.3
u_buf_mgr.g_group[1].g_stripe[1] clk        141     463.6    23.3     343.6    12.2
u_buf_mgr.g_group[1].g_stripe[2] clk        141     448.8    39.0     338.7    17.2
u_buf_mgr.g_group[1].g_stripe[3] clk        45      428.9    70.1     333.1    34.0
u_buf_mgr.g_link[0] clk                     70      458.3    48.4     328.6    38.9
u_buf_mgr.g_link[1] clk                     70      482.5    24.2     342.1    25.4
u_buf_mgr.g_qs[0] rclk                      149     444.9    67.0     330.9    39.1
u_buf_mgr.g_qs[0] wclk                      67      444.4    66.5     330.4    44.6
u_buf_mgr.g_qs[1] rclk                      149     442.0    69.9     314.4    55.7
u_buf_mgr.g_qs[1] wclk                      67      442.6    67.9     314.9    59.6
u_pw_check.u_table clk                      302     442.2    72.3     325.3    44.1
u_vc_lookup.u_vc_table clk                  112     471.2    46.7     335.6    31.2
=========================================== ======= ======== ======== ======== ========

The self-test case ``flat_clock_pins`` has a clock gate on the core_clk port
whose flop arrives with the other registers, and two SRAMs fed by the same two
flops, one 55.8 ps and one 27.6 ps ahead of them at SS. The check of 60516c2
passes it (``flat_timing: func ss pass``, skew 55.8 ps from
``sram_early/clk``). The changed check fails it on exactly the two items::

    flat_timing: func ss: miss: core_clk skew 157.1 ps, limit 100.0 ps
    flat_timing: func ss: miss: sram_late/clk leads its drivers by 27.6 ps, window 40 to 60 ps

``checks/selftest.sh`` passes with both expectations added.

The check still fails in all four sessions. Besides the slack misses and the
pclkN skew at SS listed above, which are unchanged, these are:

- core_clk skew 243.1 ps at SS and 187.2 ps at FF, and insertion 619.9 ps at
  SS, in both modes.
- 14 of the 16 SRAM clock pins outside the window at SS (leads of 23.3 to
  91.0 ps) and 10 at FF (12.2 to 62.1 ps). No pin is inside the window at both
  corners. The architecture names no corner for the window, and the check
  judges it at both. The leads are estimates, because the SRAM views are
  typical only.

The specification's clock table (Hopea-PWE specification, Clocks and modes) and
the figures of the Hopea-PWE integration notes, section Clocks, still give the
old definition and its 223.0 ps, and were not changed. The window is not a key
of ``signoff/targets.toml``. The TT corner and the lane report were not run.

Partition timing views against flat timing
==========================================

The top's sign-off times each ``pwe_port`` through its Liberty view, which
``write_timing_model`` writes from the partition's func constraints without
port drivers and without txc. ``make liberty-vs-flat`` times one path of each
class twice, once through the view and once flat, in func mode with setup at SS
and hold at FF. It ran on the third top build (11bfd24) with the partition
layout of that time (25c3d5b), since the current top build is not finished::

    LIBERTY_FLAT_WORK=/var/cache/hopea/libflat/run make liberty-vs-flat \
      PORT=/var/cache/hopea/save/pwe_port_25c3d5b TOP=/var/cache/hopea/save/hopea_pwe_11bfd24

Each corner has two sessions of ``sta``. The flat session loads the design as
the flat check does (both final netlists, both levels' SPEF joined into one
file, the top's func SDC read with the partition pins disabled and the SRAM
clock pins held at 0, the partition's crossing exceptions repeated for every
pclk) and picks the worst path of each class. The view session reads the top's
netlist and SPEF with ``pwe_port_SS.lib`` or ``pwe_port_FF.lib`` and times the
same pins with the same launch and capture edges. Its view clock pins are held
at 0 while the SDC is read, so that both sessions count the port budgets from
the same registers, ``u_vc_lookup.cmd_data[391]`` at SS and
``u_buf_mgr.commit_queue[3]`` at FF. The kit's libraries are read as they are,
because the flat check's library copies change only shift timing (run record
"Flat timing in shift mode and against sign-off"). The run took 12 minutes 26
seconds with 4 threads per session, and its logs and path reports are in
``/var/cache/hopea/libflat/run``.

Results
-------

No path between two clocks passes a partition pin. At both corners the flat
session searched core_clk to and from every pclkN and hclk through all
partition pins except ``core_clk`` and ``pclk`` and found none, so the lane
takes the crossing row::

    liberty_vs_flat: flat ss: no path between two clocks passes a partition pin, so the lane takes the crossing row

Slacks in ps, and the difference is the view's slack less the flat one:

.. list-table::
   :header-rows: 1

   * - class
     - startpoint
     - endpoint
     - corner
     - check
     - view
     - flat
     - difference
   * - pin to flop
     - ``u_buf_mgr.enq_vc[1]$_DFF_P_/QN``
     - ``u_port7/enq_vc_q[1]$_DFF_P_/D``
     - ss
     - setup
     - 187.5
     - 139.5
     - +47.9
   * - flop to pin
     - ``u_port7/u_regs.cfg_rdata[4]$_DFF_P_/QN``
     - ``prt_rdata[228]$_DFF_P_/D``
     - ss
     - setup
     - 213.0
     - 208.4
     - +4.6
   * - lane
     - ``u_port0/u_lane.g_line[8].u_out.u_fall/QN``
     - ``txd0[8]``
     - ss
     - setup
     - 16.7
     - -1.0
     - +17.7
   * - pin to flop
     - ``u_egress.g_cb[4].u_cb.cb_data[43]$_DFF_P_/QN``
     - ``u_port4/cb_data_q[43]$_DFF_P_/D``
     - ff
     - hold
     - 21.6
     - 12.7
     - +8.8
   * - flop to pin
     - ``u_port0/u_regs.cfg_rdata[15]$_DFF_P_/QN``
     - ``prt_rdata[15]$_DFF_P_/D``
     - ff
     - hold
     - 16.7
     - 12.3
     - +4.4
   * - lane
     - ``u_port7/u_lane.g_line[0].u_out.u_rise/QN``
     - ``txd7[0]``
     - ff
     - hold
     - 35.3
     - 32.5
     - +2.7

The partition pins are ``u_port7/enq_vc[1]`` (falling), ``u_port7/cfg_rdata[4]``
(rising), ``u_port0/txd[8]`` (falling, launched and captured on the falling
edge), ``u_port4/cb_data[43]`` (falling), ``u_port0/cfg_rdata[15]`` (falling) and
``u_port7/txd[0]`` (falling, rising edges). The view is optimistic on every
path.

Causes
------

The view's setup and hold values are the partition's own delays from an ideal
edge at each pin, without derates. Two sessions of the partition alone (its
final netlist and SPEF with the constraints that the abstract step writes) gave
the following check values at the pin in ps, first with the SDC's derates and
then with every derate set to 1.0, against the values in the views:

============================== ============ =============== =======
check                          with derates without derates view
============================== ============ =============== =======
``enq_vc[1]`` setup, fall, SS  -161.30      -176.15         -176.14
``cb_data[43]`` hold, fall, FF 145.35       136.33          136.33
============================== ============ =============== =======

The top's derates scale the view's delay arcs, but they do not reach its check
values, so the OCV inside the partition is missing on every path that ends at a
partition input.

Pin to flop at SS, +47.9 ps. The top's repeater ``wire2637`` drives a 26.6 fF
net, and the edge reaches the pin at 121 ps slew. Flat, the hold buffer behind
the pin is slower at that slew than from the ideal edge of the view (58.9
against 25.0 ps), and the data inside the partition takes 90.3 ps instead of
55.0 ps::

    flat  121.2   39.3 1123.3 v u_port7/hold1058/A (BUFx2_ASAP7_75t_R)
    flat   16.6   58.9 1182.1 v u_port7/hold1058/Y (BUFx2_ASAP7_75t_R)
    flat   12.6   31.4 1213.6 v u_port7/input119/Y (BUFx4_ASAP7_75t_L)
    view  121.1   39.2 1123.2 v u_port7/enq_vc[1] (pwe_port)
    view         176.1 1310.7   library setup time

This input slew accounts for 35.3 ps and the missing OCV for 14.9 ps. The real
clock slew at ``u_port7/core_clk`` (12.3 ps) makes the capture clock inside the
partition 2.3 ps later flat (234.5 against 232.2 ps from ``wire3689/A`` to the
flop), which works the other way.

Lane at SS, +17.7 ps. The view has one arc per pclk edge to each lane pin and to
txc, and the top derates each arc as a whole. The falling txc arc holds the
slowest route through the txc flop and XOR. In the partition alone, without
derates and at its 5 fF port load, that route reaches the txc driver in 336.3
ps, and the view's table gives 336 to 337 ps at that load. The early derate gives 314.5 ps at
the top's load. Flat, the early txc edge takes the fast route (the flop's QN
rising, 26.0 ps through the XOR) and reaches ``u_port0/txc`` 285.3 ps after the
pclk pin, so the view's capture edge is 29.4 ps later at ``txc0``. Flat timing
also removes 21.6 ps of pessimism on the pclk tree that launch and capture
share inside the partition, up to ``lane_clock_buffer``. The view shares no
path below the pin and removes none::

    flat   21.6 1930.6   clock reconvergence pessimism
    view    0.0 1938.4   clock reconvergence pessimism

The flat data edge is 9.9 ps later at ``txd0[8]``. Flat, the pclk pin sees a
34.7 ps slew and ``clkbuf_0_pclk`` takes 36.2 ps, against 27.5 ps (26.2 ps
without derates) from the ideal edge of the partition alone. 29.4 - 21.6 + 9.9 = 17.7
ps.

Pin to flop at FF, +8.8 ps. The missing OCV gives 9.0 ps (the late capture
clock inside the partition, 162.6 against 154.9 ps, and the early data, 24.2
against 25.5 ps). The other -0.2 ps come from the slews and loads at the pin,
which differ slightly between the sessions (the top's ``hold4751`` drives 1.4
fF through the view and 1.2 fF flat).

Fifth build
-----------

``make TOP=build/flow/hopea_pwe5 liberty-vs-flat`` at d365d3b ran on a copy of
the fifth top build's final layout with the fourth routed partition (run
record "Fifth top build"). The flat session again found no path between two
clocks through a partition pin. The budgets counted from the lockup latch
``lockup_u_pw_check_u_data_storage_1__4_`` at SS and from
``u_pw_check.u_data.storage[3][46]`` at FF, in both sessions::

    class        startpoint                                    endpoint                            corner  check   view_ps   flat_ps  difference
    pin to flop  u_buf_mgr.enq_vc[3]$_DFF_P_/QN                u_port7/enq_vc_q[3]$_DFF_P_/D       ss      setup     129.6      93.9       +35.7
    flop to pin  u_port7/u_shaper.grant_vc[3]$_DFF_P_/QN       u_deq_arb.request_vc[38]$_DFF_P_/D  ss      setup     157.5     152.1        +5.4
    lane         u_port1/u_lane.g_line[14].u_out.u_fall/QN     txd1[14]                            ss      setup      30.8      23.2        +7.6
    pin to flop  u_egress.g_cb[2].u_cb.cb_data[38]$_DFF_P_/QN  u_port2/cb_data_q[38]$_DFF_P_/D     ff      hold       10.9       4.4        +6.4
    flop to pin  u_port0/u_regs.cfg_rdata[4]$_DFF_P_/QN        port_rdata_q[0][4]$_DFF_P_/D        ff      hold       12.7       7.7        +5.1
    lane         u_port7/u_lane.g_line[17].u_out.u_rise/QN     txpar7                              ff      hold       41.3      41.7        -0.4

The views still read better than flat timing at the partition's inputs, by
35.7 ps at SS (47.9 ps on the third build's pair) and 6.4 ps at FF, and the
lane at SS by 7.6 ps (17.7 ps before, when the pclk tree inside the partition
was longer). The flop-to-pin rows now differ by about 5 ps as well. These rows
were not analysed path by path as on the third build. Flat timing therefore
stays the judge of paths through the partition pins at the top.

Failing once
------------

With a partition folder that has no ``pwe_port_FF.lib`` the target stops before
any session starts::

    LIBERTY_FLAT_WORK=/var/cache/hopea/libflat/bad make liberty-vs-flat \
      PORT=/var/cache/hopea/libflat/bad_port TOP=/var/cache/hopea/save/hopea_pwe_11bfd24
    liberty_vs_flat: FAIL: PORT_LIB_FF names a missing file /var/cache/hopea/libflat/bad_port/pwe_port_FF.lib
    make: *** [Makefile:102: liberty-vs-flat] Error 1

During development the flat session first stopped with an OpenSTA assertion
(``TableBlock<sta::Edge>``, exit 134), because it read path ends from an
earlier search after a later one had freed them. Each class is now read as soon
as its search returns.

Not checked
-----------

One path per class was compared, and only setup at SS and hold at FF. Shift
mode has no view to compare, and TT did not run. The rows under 5 ps (flop to
pin at both corners, the lane at FF) were not analysed. The partition-alone
sessions and the txc arrivals above came from scratch scripts in
``/var/cache/hopea/libflat/probe``, which are not kept in the repository.

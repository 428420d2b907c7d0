Second routed pwe_port
======================

The partition was rebuilt from its RTL to GDS with ``make LEVEL=pwe_port
THREADS=10 gds views report`` at commit 951d2b3, whose RTL is the frozen RTL
of commit 3fec31d. The sign-off then ran in full with ``signoff run
signoff/pwe_port.toml -j 3 --record``. This run is the partition of the first
full pass.

Changes from the first run
--------------------------

The first routed partition lost 40 ps of setup from its global-route estimate
to extraction and broke the slew limit on 110 pins. The repair steps now aim
past zero:

================== ============ ============
setting            first run    this run
================== ============ ============
setup margin       0 ps         40 ps
hold margin        5 ps         10 ps
slew margin        none         20%
ECO stage          not run      repairs on the extracted parasitics, then routes the changed nets
================== ============ ============

The abstract now opens a window over each pin in its obstruction, so that the
top's router reaches the pins. The lane scan buffers are named apart from their
nets.

Stages
------

============================= ============= =========== ============
stage                         time          setup WNS   hold WNS
============================= ============= =========== ============
synthesis to placement        3 min         +27.7 ps    
clock tree and repair         1 min         +19.6 ps    
global route and repair       4 min         +0.7 ps     -1.5 ps
detailed route                73 min        -24.5 ps    -2.4 ps
ECO (232 nets)                42 min        -12.6 ps    +1.9 ps (FF)
views and reports             4 min
sign-off, 3 jobs              23 min        -12.6 ps    +1.9 ps
============================= ============= =========== ============

Slack after placement and the tree rests on placement parasitics, at global
route on the router's estimate, and from the detailed route on, on extracted
parasitics (SS for setup, the worse of SS and FF for hold). The detailed
route took eight passes (13,282, 2,551, 2,304, 80, 18, 9, 9 and 0 markers)
and the ECO's incremental route seven (1,775, 827, 763, 18, 3, 3, 0).
Global routing used M3 most::

    M3              263231        163735           62.20%             0 /  0 /  0
    M5              194486         86445           44.45%             0 /  0 /  0
    Total           960241        383330           39.92%             0 /  0 /  0

Result
------

================================== =============== =============== ======
figure                             first run       this run        limit
================================== =============== =============== ======
cells (with fill, taps, buffers)   27,880          29,643
utilisation                        56.4%           58.4%           58%
SLVT share                         8.3%            8.7%            25%
core_clk insertion / skew, SS      283 / 54 ps     280 / 54 ps     595 / 100
core_clk insertion / skew, FF      166 / 34 ps     163 / 34 ps
pclk insertion / skew, SS          175 / 23 ps     180 / 25 ps     595 / 80
setup, func, SS                    -40.5 ps        -12.6 ps        0
hold, FF                           -1.3 ps         +1.9 ps         0
lane, txd[1] falling, SS           -48.5 ps        -12.6 ps        0
pins over the slew limit           110             0
power                              5.0 mW          5.0 mW
================================== =============== =============== ======

Utilisation and SLVT share come from ``checks/level_figures.py``, clock
figures from the flow's final report. Sign-off passes DRC, LVS, routing,
grid, placement, IR, power, clocks, crossings, sdc, constrained, exceptions,
electrical, bench, gatesim, coverage and mutants. Three items fail:

======================== ============================================== ==========================================
item                     figure                                         cause
======================== ============================================== ==========================================
setup/func/SS            -12.6 ps on 78 endpoints (cb_data to cb_data_q) three hold buffers for the 0 ps minimum
                                                                        input budget, and a capture clock 39 ps
                                                                        ahead of the mean arrival that the 700 ps
                                                                        budget counts from
output_setup/func/SS     -12.6 ps on ``txd[1]``, falling edge           placement skew inside the lane fence
rtl registers            494 of 4,766 registers differ, 264 unmatched   not yet known, see below
======================== ============================================== ==========================================

The worst input path::

    0.7000    0.9683 v input external delay
    0.0317    1.0023 v hold3583/Y (BUFx2_ASAP7_75t_R)
    0.0193    1.0216 v hold663/Y (BUFx2_ASAP7_75t_SL)
    0.0331    1.0857 v input39/Y (BUFx4_ASAP7_75t_L)
    0.0003    1.0860 v cb_data_q[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.0010    1.1184 ^ cb_data_q[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0126   slack (VIOLATED)

The rtl check proves 52 registers different (``u_regs.group_word[0][16..25]``
and the shaper's lane state among them) and finds no partner for the shaper's
backlog array, while equiv (netlist against synthesis) and the gate-level
benches pass on the same netlist. The difference therefore lies between the
RTL and synthesis, or in how the check reads the RTL, and it was not resolved
in this run. The slew margin cured every slew miss, and the ECO cut the setup
miss from -24.5 to -12.6 ps. The remaining input paths need the capture
flops clocked at the mean arrival, and the lane needs the fence's two flops of
line 1 closer, neither of which the ECO stage does.

Run time from synthesis to the reports was 2 h 7 min at 10 threads. The
partition is 0.4 points over its utilisation ceiling, because the larger
margins added 2,762 hold buffers at the tree and some repair area.

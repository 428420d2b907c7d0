Configuration read stage
========================

The third top build, extracted after its detailed route and before its ECO,
missed setup at SS on the configuration read path (runs: third top build)::

    eco: extracted SS setup -71.4 ps, hold 0.7 ps
    Startpoint: prt_ack[5]$_SDFF_PN0_
    Endpoint: u_cfg_bus.host_rdata[12]$_DFFE_PP_
                          -71.4   slack (VIOLATED)

The path runs about 500 um from the acknowledge register beside partition 5
to ``cfg_bus`` through 16 buffers and 5 gates. The first ECO left it at
-68.8 ps, and the second met it only with useful skew on six ``host_rdata``
flops, which the top's ECO no longer applies since commit 6fb378c. The RTL is
frozen, so this layout report is the reason for the change below.

Access sequence
---------------

``cfg_bus`` sends a port request as a one-cycle pulse on ``prt_req`` and then
waits in WAIT, with no time limit, for the acknowledge. The partition answers
every request, read or write, with a one-cycle ``cfg_ack`` three cycles after
``cfg_req`` and with its read data in the same cycle. A STATUS read goes to all
eight ports at once, and COLLECT keeps a pending bit per port until each has
answered. The bridge raises the next request only after the previous
acknowledge has crossed to hclk and fallen again, so at most one access is in
flight. One more register on the answer therefore delays every port access by
one core cycle and changes nothing else, and ``cfg_bus`` needs no change.

==================== ==========================================================
Access               Effect of the second answer register
==================== ==========================================================
Port read            Acknowledge and data arrive one core cycle later, still
                     in the same cycle as each other.
Port write           Takes effect in the partition as before. Only its
                     acknowledge is one cycle later.
STATUS read          All eight answers still arrive in one cycle, one cycle
                     later.
Back-to-back         The next request waits for the acknowledge, so two
                     accesses never overlap.
``rst_n`` during an  Both answer registers are reset with ``core_rst_n``, and
access               ``cfg_bus`` ignores an answer outside WAIT and COLLECT. No
                     port request is made until table initialisation ends.
``ahb_hresetn``      The access completes in core_clk, one cycle later. The
during an access     chain behind the reset's minimum length grows by one core
                     cycle.
==================== ==========================================================

Change
------

In ``hopea_pwe`` the answer of each partition now passes ``port_ack_q`` and
``port_rdata_q`` beside the partition, and then ``prt_ack`` and ``prt_rdata``,
which feed ``cfg_bus`` and can be placed in the channel. The acknowledge flops
of both stages keep their synchronous reset on ``core_rst_n``, and the data
flops have none. The failing path's start point keeps its name, ``prt_ack``,
on the second stage. ``pwe_port`` and ``cfg_bus`` are unchanged.

The specification derives the minimum length of ``ahb_hresetn`` from the
longest register access, a port register, counted as 16 core cycles. With 17
the chain is 28.9 ns, above the 28 ns (seven hclk periods) stated so far, so the
specification, the interface and the testbench now use 32 ns (eight hclk
periods).

======================================== ============ ============
Item                                     before       after
======================================== ============ ============
answer flops per partition at the top    33           66
port access, request in core_clk to      10 cycles    11 cycles
acknowledge (ahb run)
STATUS read, same count                  10 cycles    11 cycles
AHB wait states of a port read           6            6
(ahb run)
port register in the reset chain         16 cycles    17 cycles
(specification)
``ahb_hresetn`` minimum                  28 ns        32 ns
======================================== ============ ============

The cycle counts were read in the ahb run from a monitor on the bridge in a
copy of the testbench. The wait states did not change at the bench's clock
phases, because the extra core cycle falls within the acknowledge's crossing
to hclk.

Test
----

The ahb case ends with writes to VC_OUT and VC_GCRA of one VC on each of ports
0, 4 and 7, each followed by four reads of the same register in back-to-back
transfers, and then by reads that alternate between those registers. STATUS is
read back to back after a write to port 2 and after a write to STATUS itself,
and between reads of ports 0 and 4. The testbench runs these reads as op 11,
with the address phase in the last cycle of the previous transfer. The same
monitor found all 48 of them taken in that cycle. Two bad inputs make the run
fail, a copy of the RTL whose acknowledge passes one register while its data
passes two, and a case file with one expected value changed::

    BENCH FAIL at 8495130: read 8034 = 291eeb2d, expected bd4ff8d3 under mask ffffffff
    BENCH FAIL at 8015130: read c0b4 = 229b6645, expected 229b6745 under mask ffffffff

Function checks
---------------

Both ran on the working tree at commit 2347446 with the change.
``signoff run signoff/hopea_pwe.toml -D partition=ports --only
lock,design,bench,coverage,mutants,goals``::

    PASS  bench        20 of 20 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 821 s
    ERROR goals        3 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    SIGNOFF FAIL hopea_pwe (not signed off): 5 passed; failed: goals; ...

Lines and branches reach 98.4% and 97.5%, and the mutants 28 of 30 and 19 of 20,
with the same three survivors as the function checks at commit 386a460
(``vc_lookup``, ``clock_gate``, ``cell_cut``). The bench figures stay at 6.86, 13.50 and 9. The
goals error comes from the die area goal, which a run without layout cannot
measure.

The partition is tested through this bench, so its checks ran as well
(``signoff run signoff/pwe_port.toml --only
lock,design,bench,coverage,mutants,goals``)::

    PASS  bench        12 of 12 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 354 s
    ERROR goals        0 of 1 items passed, 0 s
    SIGNOFF FAIL pwe_port (not signed off): 5 passed; failed: goals; ...

It reaches 99.1% of lines and 98.7% of branches, and 27 of 30 and 20 of 20
mutants, with the same three survivors in ``port_shaper``, ``port_line`` and
``port_fifo_write`` as at commit 386a460. Its goals error has the same cause.

Not checked
-----------

No layout has been built with the change, so the slack of the two shorter
paths and the placement of the second register are not known yet. The resets
run also passes with ``ahb_hresetn`` at 12, 16 and 20 ns on both RTLs, so the
bench does not reach the chain behind the 32 ns minimum, which rests on the
specification's count alone. That count of 17 cycles for a port register lies
above the 11 seen in the ahb run. The integration notes still give 28 ns for
``ahb_hresetn``.

Mutation survivors
==================

The sign-off command's mutants check draws 30 mutants over all modules and 20
in control logic at each level and runs every bench run against each of them.
At a90e810, whose RTL, testbench and vectors 60516c2 keeps, both levels passed
the bars, but six mutants survived::

    signoff run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/mutants/port_before
    PASS  mutants      2 of 2 items passed, 422 s
            note: survivor 12 (all): rtl/port/port_shaper.sv:162: bit 2 of 'backlog[group*LANES + lane]' stuck at 0, in the logic of u_shaper.lane_idle (Yosys's $memrd_v2, pin DATA, bit 2 of 10)
            note: survivor 16 (all): rtl/port/port_line.sv:206: bit 23 of the value after 'idle_sent <= idle_sent + 32'd1;' stuck at 0 in 'if (!rst_n) begin', in the logic of u_line.idle_sent (Yosys's $mux, pin B, bit 23 of 32)
            note: survivor 22 (all): rtl/port/port_fifo_write.sv:211: bit 5 of a constant inverted in 'if (!rst_n) begin', in the logic of u_fifo_write.cycle (Yosys's $mux, pin A, bit 5 of 8)

    signoff run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/mutants/top_before
    PASS  mutants      2 of 2 items passed, 896 s
            note: survivor 11 (all): rtl/top/vc_lookup.sv:250: '!host_is_map && host_write' stuck at 1, in the logic of u_vc_lookup.host_exclusive
            note: survivor 22 (all): rtl/lib/clock_gate.sv:8: u_port0.u_fifo_write.g_entry[0].g_beat[0].u_gate.clk inverted at pin CLK of u_port5.u_regs.g_vc_sent[9].u_gate.u_icg
            note: survivor 104 (control): rtl/top/cell_cut.sv:123: '!is_release' stuck at 1 in 'take && !is_release', in the logic of u_cell_cut.fill

Each survivor was traced to the net it changes in the check's mutated netlist.
One was a gap in the vectors and is now caught by the fullset run. Two change
nothing that their surroundings let through, which a proof shows. Three remain:
a 32-bit count that no run can fill, and two that move a register value or a
host access by a few core cycles within what the specification allows.

========= ====== ========================================= ======================================
level     mutant cause                                     answer
========= ====== ========================================= ======================================
pwe_port  12     VC 12 never waited with a backlog of 4    new fullset phase, caught
pwe_port  22     only differences of the count are used    proved equal under the top's grants
pwe_port  16     needs 2^23 idle cells on one lane         open
hopea_pwe 104    a RELEASE never carries EOP               proved equal inside the top
hopea_pwe 11     host waits one lookup longer              open, within the specified wait
hopea_pwe 22     VC_SENT of one VC seen one cycle early    open, no cycle is specified
========= ====== ========================================= ======================================

Shaper idle test (partition 12)
-------------------------------

An idle VC, with backlog 0 and no cell in flight, takes the current slot as its
TAT once the slot count has passed it (Hopea-PWE specification, shaper). Yosys
reads each VC's backlog through a read port of its own, so the mutant makes VC
12 alone look idle with a backlog of exactly 4, and its TAT then follows the
slot count while its cells wait. Only the fullset case reads TATs while VCs
wait at T = 0, and there the odd VCs wait with four cells and the even ones with
one. VC 12 therefore never had a backlog of 4 when the idle test looked at it.

The generator's fullset case now ends with one more phase before it drains.
The even VCs of every port wait at T = 0 with four cells each, their TATs are
read with pclk stopped, the lines run for 16 slots, and the TATs must read the
same again. The earlier phases are unchanged, so every VC of every port waits
with four cells once, apart from the VC that sends the spaced run. The case grew
from 710 to 1,046 cells and from 79 to 95 us of simulated time.

A first attempt swapped the parity of the waiting VCs from port to port
instead. It caught mutant 12, but VC 10 of port 1 then never held a lone cell in
flight, and the top's mutant 29 (that VC's in-flight bit read as 0 by the idle
test) survived the top's run. The attempt was dropped.

A copy of the RTL with mutant 12 written in (VC 12 only), built under
Verilator in a scratch folder, passes the old fullset vectors and fails the new
ones on all eight ports::

    BENCH FAIL at 74471130: port 0 VC 12 TAT moved from 1378 to 1394 with pclk stopped and backlog 4 to 4
    ...
    BENCH FAIL at 76807130: port 7 VC 12 TAT moved from 1510 to 1529 with pclk stopped and backlog 4 to 4
    8 errors
    BENCH FAIL

A copy with the top's mutant 29 fails the new vectors as it failed the old.

Grant-to-word counter (partition 22)
------------------------------------

``port_fifo_write`` stamps each grant with a free-running 8-bit count and
takes the latency at the cell's first beat as the count less the stamp plus 2,
modulo 256. A reset value of 32 in place of 0 shifts stamps and count alike, so
``DEQ_MAX`` is unchanged as long as the stamp that is read was written after
the reset. That holds when every first beat belongs to a grant, which the top
guarantees (Hopea-PWE specification, dequeue and spine). The check's own proof
leaves the partition's inputs free, and with them a first beat without a grant
shows the difference.

The two versions were compared with SBY (abc pdr) in a miter of two copies of
``port_fifo_write`` that start from zeros. The cell store's clock gates were
replaced by the plain clock, and only ``DEQ_MAX`` was compared. A yosys
selection on the flattened module, with the kit's clock gate modelled as a
latch, confirms that the count lies outside the input cone of the other six
outputs and inside that of ``DEQ_MAX``.

========= ======================================================= ==============
miter     inputs                                                  result
========= ======================================================= ==============
contract  no cell or grant during reset, a first beat only with   PASS (32 s)
          a grant outstanding, at most two grants outstanding
free      free                                                    FAIL at step 2
========= ======================================================= ==============

The mutant is equivalent wherever the partition is used, and no bench of the
top can show it.

Idle cell count (partition 16)
------------------------------

The mutant clears bit 23 of each increment of the pclk side's idle cell count,
so ``IDLE_SENT`` differs only after 2^23 idle cells on one lane. That is
8,388,608 slots of 43.2 ns, or 362 ms. The bench runs at 8 to 14 us of
simulated time per second in these runs, so one run would take more than seven
hours. The count has no load other than reset, and the survivor stays open as a
long counter.

Fill on a release (top 104)
---------------------------

``cell_cut`` writes ``fill`` on every beat it takes, and the mutant also writes
it on a RELEASE. A RELEASE carries no words, so the mutant writes ``fill`` back
unchanged unless ``pl_eop`` is set. ``pw_check`` loads ``pl_kind`` and
``pl_eop`` together from the head of its order queue and gives a RELEASE
``pl_eop`` = 0, and the two modules are joined directly in ``hopea_pwe``. The
check's proof over the whole top did not finish in its time.

Two proofs with SBY (abc pdr), starting from zeros, cover the claim:

============ ==================================================== ==============
module       claim                                                result
============ ==================================================== ==============
``pw_check`` a valid RELEASE has ``pl_eop`` at 0, with the PW     PASS (5 s)
             table's read data free
``pw_check`` a valid LINK has ``pl_eop`` at 0, as a control       FAIL at step 6
``cell_cut`` equal to its mutant at every output, given the       PASS (21 s)
             claim on RELEASE
``cell_cut`` equal to its mutant at every output, free inputs     FAIL at step 4
============ ==================================================== ==============

Host access to the VC table (top 11)
------------------------------------

A pending host access keeps a cell that was not taken on arrival from starting
its lookup, except a table word 0 write, which is only staged, and a map read.
The mutant also lets lookups start ahead of table word 0 reads and map writes
to even entries, which then wait for one more lookup. The access still falls
between two lookups, and a map write that races a cell may land before or after
it in both versions, because every live key is found after every single write
(Hopea-PWE specification, VC lookup). Only the time of the access and of its
AHB answer changes.

The specification allows a host access to wait 7 core cycles under traffic,
6.2 ns, which can add two hclk periods to the answer. A scratch copy of the
bench with a monitor on the AHB bus read VC table word 0 at random spacing
during the workload stream, eight seeds each. An idle read takes 6 hclk
periods.

=========== ===== ===== =====
wait states 6     7     8
=========== ===== ===== =====
RTL         766   120   0
mutant      526   311   17
=========== ===== ===== =====

The mutant stays within the 8 that the bound allows, so no test of the
specification separates the two. The survivor stays open.

VC_SENT clock gate (top 22)
---------------------------

The mutant clocks the gate of port 5's ``VC_SENT`` for VC 9 with the inverted
core_clk. Its latch then opens while the clock is high, and the count is written
at the falling edge after its enable and data were launched, half a cycle before
the rising edge that writes it in the RTL. A yosys selection on the flattened
``port_regs`` shows that its only readers are rising-edge flops (``sent_old``
and ``group_word``) and that no output reads it combinationally.

The gate and its 32-bit register as in ``port_regs`` were compared with SBY
(abc pdr, multiclock), once on the RTL's clock and once on the inverted one,
with enable and data from rising-edge flops:

=============================================================== ==============
claim                                                           result
=============================================================== ==============
both readers see the same value at every edge                   FAIL at step 3
the mutant's reader, one edge later, equals the RTL's reader    PASS (1 s)
=============================================================== ==============

Each count therefore reaches the register read one core cycle early.
``VC_SENT`` counts a cell when it starts on the line, and that start reaches
core_clk through a two-flop synchroniser whose delay varies by a cycle with the
pclk phase, so the specification fixes no cycle that a test could check. The
survivor stays open.

Results
-------

Both checks were run again with the new fullset vectors::

    signoff run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/mutants/port_after
    PASS  mutants      2 of 2 items passed, 318 s
            note: survivor 16 (all): rtl/port/port_line.sv:206: bit 23 of the value after 'idle_sent <= idle_sent + 32'd1;' ...
            note: survivor 22 (all): rtl/port/port_fifo_write.sv:211: bit 5 of a constant inverted in 'if (!rst_n) begin', ...
    SIGNOFF PARTIAL pwe_port (not signed off): 5 passed; ...

    signoff run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/mutants/top_after
    PASS  mutants      2 of 2 items passed, 781 s
            note: survivor 11 (all): rtl/top/vc_lookup.sv:250: '!host_is_map && host_write' stuck at 1, ...
            note: survivor 22 (all): rtl/lib/clock_gate.sv:8: ... at pin CLK of u_port5.u_regs.g_vc_sent[9].u_gate.u_icg
            note: survivor 104 (control): rtl/top/cell_cut.sv:123: '!is_release' stuck at 1 in 'take && !is_release', ...
    SIGNOFF PARTIAL hopea_pwe (not signed off): 5 passed; ...

Mutant 12 is now caught by the fullset run, and no other verdict changed
(mutant 91 of the partition went from caught to hung in the unchanged
workload run, which also counts as caught).
The bench's CPU time is the sign-off's rtl_simulation_s, summed over the eight
runs, and it moves with the machine's load.

======================================== ====================== ======================
item                                     before                 after
======================================== ====================== ======================
pwe_port mutants, all                    27 of 30               28 of 30
pwe_port mutants, control                20 of 20               20 of 20
hopea_pwe mutants, all                   28 of 30               28 of 30
hopea_pwe mutants, control               19 of 20               19 of 20
pwe_port lines, branches                 99.10%, 98.70%         99.10%, 98.70%
hopea_pwe lines, branches                98.45%, 97.53%         98.45%, 97.53%
bench CPU, pwe_port run                  18.3 s                 15.6 s
bench CPU, hopea_pwe run                 16.9 s                 15.3 s
fullset run CPU, hopea_pwe run           6.3 s                  6.9 s
======================================== ====================== ======================

Not checked
-----------

The proofs were run from a scratch folder and are not part of the repository.
Each compares a mutated module with its RTL on its own and rests on the stated
conditions at its inputs, and the two on ``pw_check`` and ``cell_cut`` are
joined by reading ``hopea_pwe``. The gate-level runs were not made with the new
vectors. Survivors 16 of the partition and 11 and 22 of the top remain.

The odd VCs still never hold a lone cell in flight with pclk stopped, so an
in-flight mutant on an odd VC, like mutant 29 on an even one, would survive.
None was drawn.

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

Contending VCs at 6cedec3 (partition 19 and 22)
-----------------------------------------------

Since 6cedec3 a VC at T = 0 with cells and no cell in flight follows the slot
count as an idle VC does (Hopea-PWE specification, shaper). The fullset case's
last phase, in which the even VCs wait at T = 0 with four cells, therefore no
longer tells a backlog of 4 from a backlog of 0, and the partition's check at
6cedec3 left four survivors. It was run on an unchanged copy of 6cedec3 in a
scratch folder::

    signoff run signoff/pwe_port.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/hopea/held/so_mut_port_base
    PASS  mutants      2 of 2 items passed, 2999 s
            note: survivor 16 (all): rtl/port/port_line.sv:244: bit 23 of the value after 'idle_sent <= idle_sent + 32'd1;' stuck at 0 in 'if (!rst_n) begin', in the logic of u_line.idle_sent (Yosys's $mux, pin B, bit 23 of 32)
            note: survivor 19 (all): rtl/port/port_shaper.sv:162: bit 2 of 'backlog[group*LANES + lane]' stuck at 0, in the logic of u_shaper.lane_idle (Yosys's $memrd_v2, pin DATA, bit 2 of 10)
            note: survivor 22 (all): rtl/port/port_shaper.sv:162: u_shaper.g_gcra[17].stored_period[8] stuck at 0 in 'period[group*LANES + lane] == 16'd0', in the logic of u_shaper.lane_idle (Yosys's $logic_not, pin A, bit 8 of 16)
            note: survivor 28 (all): rtl/port/port_fifo_write.sv:211: bit 5 of a constant inverted in 'if (!rst_n) begin', in the logic of u_fifo_write.cycle (Yosys's $mux, pin A, bit 5 of 8)

Survivors 16 and 28 are the idle cell count and the grant-to-word counter
above under new numbers. In the check's mutated netlist survivor 19 sits on the
read port of VC 12's backlog, as survivor 12 did. Both 19 and 22 make a VC with
cells and T set look idle to the catch-up, 19 for VC 12 with a backlog of
exactly 4 and 22 for VC 17 with T = 256. The TAT of that VC then moves up to the
slot count whenever it lags it. A departure takes max(TAT, departure slot), so
no cell leaves in another slot, and only a TAT read while such a VC waits
behind the count shows the mutant. No case made that read.

The held case
~~~~~~~~~~~~~

The new ``held`` case gives every VC of port 2 T = 1, L = 0 and twelve cells,
queued while the port's pclk is stopped. Round robin then sends VCs 0 to 20 in
turn, so every VC waits with its TAT behind the count from its first departure
to its last. After a given number of cells the bench stops pclk at a chosen
word of a user cell (14 stops, words 2 to 20), which the lane monitor now
reports with the cell's header. With pclk stopped the bench makes two checks:

* Check A. Each VC with cells must read the TAT that the bench computes from
  its departures on the lane, the cell on the lane included. The monitor's slot
  numbers are turned into the partition's by SLOT_COUNT read at the stop.
* Check B. Each VC gets T = 2^((VC + stop) mod 14), the bench waits 100 core
  cycles, T is set back to 1 and no TAT of a VC with cells may have moved. At
  most one cell may be granted into the entry that the cell on the lane frees
  at word 8.

Over the 14 stops every VC has every bit of T alone once. The stops after 154,
163 and 172 cells find each VC between its eighth and ninth grant, with a
backlog of 4 and its TAT behind the count. Stop 5 gives VC 17 T = 256 while
its cell is nine VCs away from the lane. The case runs 60 us of simulated
time.

Mutant copies
~~~~~~~~~~~~~

Two copies of the working tree in a scratch folder had one mutant written into
``port_shaper.sv``, applied to the backlog and T that ``lane_idle`` reads and
nowhere else. The VC and the bit come from plusargs, so one build covers every
VC. Each was built with the sign-off command's Verilator options and run with
``+test=held +period_ns=0.889`` from the copy's root, and with ``+mutant_vc``
and ``+mutant_bit`` for the other VCs and bits::

    survivor 19, VC 12
    BENCH FAIL at 39391130: port 2 VC 12 TAT reads 266 with backlog 4 at slot 266, its departures give 263
    BENCH FAIL at 42619130: port 2 VC 12 TAT reads 275 with backlog 4 at slot 275, its departures give 263
    2 errors
    BENCH FAIL

    survivor 22, VC 17 bit 8
    BENCH FAIL at 27287130: port 2 VC 17 TAT moved from 184 to 194 with pclk stopped, backlog 8 to 8
    1 errors
    BENCH FAIL

The first copy also fails for every other VC from 0 to 20 (one to three
failures each, at stops 8 to 10).

The second copy fails with bit 8 stuck for 17 of the 21 VCs and with any of 11
of the 14 bits stuck for VC 17 (35 runs). The pairs that pass are VC 17 with
bit 2, 7 or 12 and VCs 5, 6 and 18 with bit 8. At the one stop where such a VC
has that power of two, either its cell is on the lane, which puts its TAT one
slot ahead of the count, or its next cell is granted and in flight. The
catch-up leaves it alone in the mutant too.

Results at 9ab39c9
~~~~~~~~~~~~~~~~~~

Both levels' benches pass on the RTL with the new run::

    signoff run signoff/pwe_port.toml --only design,bench --out /var/cache/hopea/held/so_bench_port -j 2
    PASS  bench        15 of 15 items passed, 307 s
            note: the runs took 222 s in all; over 40 s makes gatesim and mutants slow

    signoff run signoff/hopea_pwe.toml -D partition=ports --only design,bench --out /var/cache/hopea/held/so_bench_top -j 1
    PASS  bench        23 of 23 items passed, 448 s
            note: the runs took 214 s in all; over 40 s makes gatesim and mutants slow

The held run ends with BENCH PASS at 60 us at both levels, after 14.6 s of
wall time in the partition's check and 9.2 s in the top's. The partition's
mutants check catches both survivors in the held run::

    signoff run signoff/pwe_port.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/hopea/held/so_mut_port
    PASS  mutants      2 of 2 items passed, 2846 s
            note: survivor 16 (all): rtl/port/port_line.sv:244: bit 23 of the value after 'idle_sent <= idle_sent + 32'd1;' stuck at 0 in 'if (!rst_n) begin', in the logic of u_line.idle_sent (Yosys's $mux, pin B, bit 23 of 32)
            note: survivor 28 (all): rtl/port/port_fifo_write.sv:211: bit 5 of a constant inverted in 'if (!rst_n) begin', in the logic of u_fifo_write.cycle (Yosys's $mux, pin A, bit 5 of 8)

Mutants 19 and 22 are caught by the held run, and the check now names the
held run for mutant 7 where it named the fullset run. Eight verdicts moved between caught
and hung in the dequeue, linerate and workload runs, whose vectors did not
change. Both verdicts count as caught, and the machine carried a layout run
with twelve threads during both checks.

======================================== ====================== ======================
item                                     6cedec3                9ab39c9
======================================== ====================== ======================
pwe_port mutants, all                    26 of 30               28 of 30
pwe_port mutants, control                20 of 20               20 of 20
pwe_port lines, branches                 98.94%, 98.22%         98.94%, 98.22%
bench runs, sum of wall times            170 s                  255 s
held run, simulated time                                        60 us
======================================== ====================== ======================

The sums of wall times are the checks' rtl_simulation_s and move with the
machine's load. The pause run alone took 116 s and 131 s of them (716 us
simulated), against 40 s that the sign-off command asks for all runs together.

The top's check with the new run leaves the three survivors it had at a90e810,
under new numbers (104 is now 106), and the held run catches none of its
mutants first::

    signoff run signoff/hopea_pwe.toml -D partition=ports --only design,bench,coverage,mutants -j 2 --out /var/cache/hopea/held/so_mut_top
    PASS  mutants      2 of 2 items passed, 3056 s
            note: survivor 11 (all): rtl/top/vc_lookup.sv:250: '!host_is_map && host_write' stuck at 1, in the logic of u_vc_lookup.host_exclusive
            note: survivor 22 (all): rtl/lib/clock_gate.sv:8: u_port0.u_fifo_write.g_entry[0].g_beat[0].u_gate.clk inverted at pin CLK of u_port5.u_regs.g_vc_sent[9].u_gate.u_icg
            note: survivor 106 (control): rtl/top/cell_cut.sv:123: '!is_release' stuck at 1 in 'take && !is_release', in the logic of u_cell_cut.fill

That is 28 of 30 over all modules and 19 of 20 in control logic, with lines and
branches at 98.52% and 97.58%. The top's check was not run at 6cedec3.

Not checked in this round
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level runs were not made with the held case. The sweep of the first
mutant copy over VCs 0 to 20 used a build from before the bench's last edit,
which only adds a failure for a stop that finds no VC with cells. The second
copy was run for 35 of the 294 pairs of VC and bit. The mutant copies and the
check at 6cedec3 were run from scratch folders outside the repository.

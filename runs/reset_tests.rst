Reset tests and requests that meet
==================================

Before this work the testbench's ``resets`` run replayed the workload case,
cut it once with ``rst_n`` (``run_resets``, with the pclk of port 0 stopped
through the reset), accessed the stream and the AHB slave in the first cycle
after that reset (``first_cycle_after_rst_n``), let ``ahb_hresetn`` fall in each
of ten hclk cycles of a port register read (``hclk_resets``, inside
``disturb``) and pulsed ``rst_n`` under ``scan_mode`` (``scan_pulse``). Read
against the verification requirements on resets, the run left the gaps below.
The lengths are those of the Hopea-PWE specification (Resets), 12 ns for
``rst_n`` and 32 ns for ``ahb_hresetn``.

====================================== ======================================== ============================================
Requirement                            Before                                   Added
====================================== ======================================== ============================================
``rst_n`` alone in mid-traffic         Once, 12 to 16 ns long, counters         ``fifo_reset_sweep``, ``reset_trial``, with
                                       checked, tables and lanes not            tables, port registers and lanes checked
``ahb_hresetn`` alone in mid-traffic   Ten falls in a read, the cut read's      ``ahb_reset_sweep`` over a write, with the
                                       answer not judged, 32 to 36 ns long      answer and its effect judged, and
                                                                                ``reset_trial`` with every counter
pclk side alone                        Port 0's pclk stopped through ``rst_n``, Also in ``reset_trial``, restarted under
                                       started after 1,200 cycles               traffic with its backlog read first
Access after ``rst_n`` (stream, AHB)   Stream beat and AHB read once            Also after every reset of the sweeps
Access after ``rst_n`` (lanes)         None                                     Lane check after every ``rst_n``
Access after ``ahb_hresetn``           ID read                                  Read of another port register, where a late
                                                                                acknowledge would show
``rst_n`` at exactly 12 ns             Power-up only                            Every reset of the new tests
``ahb_hresetn`` at exactly 32 ns       Power-up only                            Every reset of the new tests
Both resets together                   Power-up only                            ``ahb_reset_sweep``, ``reset_trial``
Random start state                     None                                     ``reset_trial``, three kinds
Each cycle of the port FIFO crossing   None                                     ``fifo_reset_sweep``, 49 core cycles of a
                                                                                line slot
Each cycle of the AHB handshake        ``ahb_hresetn`` in ten hclk cycles of a  ``ahb_hresetn`` and both resets in 12 hclk
                                       read                                     cycles, ``rst_n`` in 27 core cycles
====================================== ======================================== ============================================

Tests added
-----------

The new tests make their own traffic and expectations in the testbench and
judge them against the outcomes that the Hopea-PWE specification (Resets) and
the Hopea-PWE interface (Requests that meet) give. Port n sends on PW 48 + n.
The reset tests run at the end of ``resets`` and the tests of meeting requests
at the end of ``ahb``.

================================ ==========================================================================
Test                             Content
================================ ==========================================================================
lane check                       After every ``rst_n`` each lane's txc must be low from the second rising
                                 pclk edge of the reset, and its first cell must be a whole idle cell that
                                 starts on a rising edge within 8 pclk edges of the pclk side's release.
``fifo_reset_sweep``             A port sends back to back, and ``rst_n`` falls 0 to 48 core cycles after
                                 a slot start, with a port register write in flight. The write must answer
                                 ERROR unless it was done or ignored, and after the initialisation the
                                 register, ``VC_SENT``, ``FREE_CELLS`` and ``CNT_CELL_DEQ`` read their reset
                                 values and no stale cell reaches a lane.
``ahb_reset_sweep``              A port register write is cut by ``ahb_hresetn`` in each of 12 hclk
                                 cycles, by both resets in each of 12 hclk cycles and by ``rst_n`` in each
                                 of 27 core cycles from the hclk edge before the request rises. A transfer
                                 on the first edge of a reset must be ignored, a cut one must answer
                                 ERROR, and the access in the first hclk cycle after the release must read
                                 another register correctly (``ahb_hresetn``) or answer ERROR (``rst_n``).
``reset_trial``                  Random traffic on three ports with held packets is cut at a random cycle
                                 by ``rst_n``, by both resets and by ``ahb_hresetn``, with a port register
                                 write in flight, a beat of a disabled PW offered from the start of the
                                 reset and a write started inside it. After ``rst_n`` the tables, port
                                 registers and counters read their reset values with that one packet
                                 counted. After ``ahb_hresetn`` the traffic completes and every counter
                                 moves by the traffic alone.
``pw_entry_meets_packets``       PW word 0 written and read among 600 packets of its PW.
``sweep_meets_packets``          Sweep visits and host reads among 1,500 packets of a PW with two held
                                 packets, and ``CNT_PKT_IN`` read while it counts.
``qstate_meets_cells``           A queue's limit written between 3 and 4 while cells are appended and
                                 dropped at it, and the counters read meanwhile.
``deq_max_meets_dequeue``        ``DEQ_MAX`` cleared, the queue limit written and the line counters read
                                 in every fourth core cycle of a busy line slot.
``vc_out_meets_backlog``         ``VC_OUT`` and ``VC_GCRA`` written while three cells wait.
``pw_port_meets_held``           A PW moved to another port while it holds two packets.
``full_buffer_meets_limit``      512 cells held at T = 0, then a cell for a queue whose limit is 0.
================================ ==========================================================================

The table of meeting requests in the interface document now lists 32 cases,
each with its outcome and the run that tests it. The new rows are the SRAM,
free list, partition and FIFO cases, the STATUS read, back-to-back transfers,
``rst_n`` during an access, both resets together and grants while a pclk side
is in reset. Writing the tests showed that ``pkt_ready`` falls at the first
rising core_clk edge of ``rst_n``, so a beat taken at that edge is lost with the
traffic, and the row of the stream now says so.

Each group of tests runs in a process of its own. With all of them called
from the bench's main process, every task was inlined into one coroutine, and
its C++ file of 17 MB took 9 minutes and more to compile while a layout run
was in progress on the machine. Split this way the largest file is 3 MB and
the build takes under 4 minutes.

The ``resets`` run passed with twelve seeds (``+verilator+seed+1`` to ``+12``)
and the ``ahb`` run with eight.

Failing once
------------

A scratch copy of the RTL under ``/var/cache/hopea/resets2/bad/rtl`` carries 13
faults, each switched on by a plusarg of its own, so that one build serves all
(``faults.patch`` beside it). The testbench before these additions ran all
eight runs on each fault. The new testbench ran on it in a copy with two more
plusargs (11 lines), ``+only_new``, which skips the older parts of the
``resets`` and ``ahb`` runs, and ``+from_group=N``, which starts at a later
group, so that each new test is seen failing by itself. Without them the copy
runs as the testbench of the working tree, and there the ``resets`` run fails
with ``fault_wake``, ``fault_busy`` and ``fault_deq_reset`` as well, after its
older parts have passed. For example::

    cd /work/main && /var/cache/hopea/resets2/bad/new_only6/obj/bench +verilator+seed+1 +test=resets +period_ns=0.889 +fault_busy +only_new +from_group=2
    BENCH FAIL at 168927358: watchdog: run still going after 168927 ns, 0 cells missing

========================== ================================ ================== =================================================================================================
Fault                      Change                           Runs that failed   First failure of the new test
                                                            before
========================== ================================ ================== =================================================================================================
``fault_wake``             pclk side leaves reset at word 3 none               lane check: ``lane 4: no cell starts within 8 pclk edges of the end of the reset``
``fault_pointer``          take and free pointers kept      ``resets``         ``fifo_reset_sweep``: ``lane 0: word 1 after the reset is 0004 soc 0 par 0 txc 0, expected idle 0001``
                           through a reset in mid-cell
``fault_busy``             bridge's core side busy flag     none               ``fifo_reset_sweep``, ``ahb_reset_sweep`` (from group 2) and ``reset_trial`` (from group 3):
                           kept through ``rst_n``                              each hangs to the watchdog
``fault_take``             transfer on the first hclk edge  ``resets``         ``ahb_reset_sweep``: ``write cut by ahb_hresetn after 0 hclk edges left 0055aa00 (old 00000000,
                           of a reset taken                                    new 0055aa00)``
``fault_held``             transfer held in reset answered  ``resets``         ``ahb_reset_sweep``: ``access in the first hclk cycle after ahb_hresetn (cut after 0 edges) gave
                           ERROR                                               00000000, ERROR``; ``reset_trial``: ``write started in ahb_hresetn answered ERROR``
``fault_deq_reset``        ``DEQ_MAX`` kept through a reset none               ``reset_trial``: ``read f804 = 00000015, expected 00000000 under mask ffffffff``
``fault_resync``           host write of the resync bit     ``reorder``        ``pw_entry_meets_packets``: ``PW word 0 among packets: read 1620 = 00650003, expected 00650013``
                           lost
``fault_age``              flush after two sweep visits     none               ``sweep_meets_packets``: ``port 2 VC 0 sent cell 3 of its queue while 1 before it are still
                                                                               missing``
``fault_append``           queue-state host write not held  none               ``qstate_meets_cells``: ``QSTATE word 0 while cells are dropped: read 3300 = 00040004, expected
                           off by an append commit                             00030004``
``fault_clear``            ``DEQ_MAX`` write does not clear ``fullset``,       ``deq_max_meets_dequeue``: ``DEQ_MAX after a clear: read c804 = 00000009, expected 00000000``
                                                            ``ahb``
``fault_vcout``            ``VC_OUT`` write lost while the  none               ``vc_out_meets_backlog``: ``port 5 VC 0 cell 1 carries header 00000004 HEC 49, expected abc13574
                           VC has a backlog                                    HEC 35``
``fault_port``             host write of a PW's port lost   all eight          ``pw_port_meets_held``: hangs to the watchdog with the moved cell missing
``fault_full``             buffer-full drop counted at the  ``drops``          ``full_buffer_meets_limit``: ``counter at 0034 reads 0 with the buffer full, expected 1``
                           limit
========================== ================================ ================== =================================================================================================

Six of the faults pass every run of the testbench as it was before.

Sign-off
--------

::

    signoff run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/resets2/top
    signoff run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/hopea/resets2/port

Both runs passed every check they ran::

    hopea_pwe: PASS  bench        20 of 20 items passed, 194 s
    hopea_pwe: PASS  coverage     3 of 3 items passed, 194 s
    hopea_pwe: PASS  mutants      2 of 2 items passed, 878 s
    hopea_pwe: SIGNOFF PARTIAL hopea_pwe (not signed off): 5 passed
    pwe_port:  PASS  bench        12 of 12 items passed, 123 s
    pwe_port:  PASS  coverage     3 of 3 items passed, 134 s
    pwe_port:  PASS  mutants      2 of 2 items passed, 366 s
    pwe_port:  SIGNOFF PARTIAL pwe_port (not signed off): 5 passed

The lock and design checks passed on both. The mutants check caught 28 of 30
over all modules at both levels, and 19 of 20 (top) and 20 of 20 (partition)
in control logic. The survivors are those of the run record "Mutation
survivors" (top 11, 22 and 104, partition 16 and 22). Coverage is unchanged.
The figures before come from the same configurations run with ``--only
coverage`` on the testbench without the additions.

========= ========== ========================= =========================
level     figure     before                    after
========= ========== ========================= =========================
hopea_pwe lines      98.445% (1,836 of 1,865)  98.445% (1,836 of 1,865)
hopea_pwe branches   97.527% (710 of 728)      97.527% (710 of 728)
pwe_port  lines      99.103% (442 of 446)      99.103% (442 of 446)
pwe_port  branches   98.701% (152 of 154)      98.701% (152 of 154)
========= ========== ========================= =========================

Bench time
----------

The table gives each run's simulated time and the CPU seconds that Verilator
reports, summed over the runs. The first column of seconds is the sign-off
bench check before the additions (load average about 4), the second the
sign-off run above (load average 10 to 20, with a layout run in progress).
Run one after another on the same machine at a load average of about 6, the
eight runs took 21.6 s before and 24.9 s after.

========== ============= ============
run        before (us)   after (us)
========== ============= ============
workload   17            17
linerate   5             5
dequeue    3             3
reorder    23            23
drops      20            20
fullset    95            95
resets     29            93
ahb        12            39
all        204 (16.0 s)  295 (30.7 s)
========== ============= ============

``fifo_reset_sweep`` takes about 38 us of the 64 us added to ``resets``,
because every step reopens a port and waits out the table initialisation.

Open
----

* The sign-off's gatesim ran the new tests within ``resets`` on the fifth top
  build's synthesised and final netlists, from three seeds and from all ones,
  and every run passed (run record "Fifth top build", section "Sign-off"). The
  sweeps print one line each, for example
  ``fifo reset sweep: rst_n in 49 cycles of a line slot`` and
  ``reset trial TRIAL_BOTH with 118 of 416 beats taken and 0 of 61 cells out``.
  The partitions ran there as RTL inside the gate-level top, which is how the
  sign-off builds that simulation; no gate-level run of the partition's own
  bench covers the new tests.
* ``fifo_reset_sweep`` puts each cycle of the line slot on one port only (port
  step mod 8).
* ``rst_n`` alone steps through 27 core cycles, from 4.1 to 27.2 ns after the
  falling hclk edge that starts the write, which covers the request's crossing
  and the port access. The acknowledge's crossing is stepped in hclk cycles,
  by ``ahb_hresetn`` alone and by both resets.
* The pclk side is reset alone only as ``rst_n`` with its pclk stopped, since
  no pin resets it by itself.
* The rows of the interface table that name ``workload``, ``linerate`` or
  ``reorder`` are exercised by full-rate traffic in those runs and judged by
  the scoreboard and the counters, not by a check of the meeting itself.
* The bench's total rose from 204 to 295 us of simulated time. Its CPU sum
  stays under 40 s, but only by 9 s when the machine is as loaded as in the
  sign-off run above.

==========================
Hopea-PWE design review
==========================

The plan was reviewed against the requirements by working concrete cases through
it. Every finding was shown with a failing case and is fixed in the plan. R1 to
R15 come from the review of the first plan and R16 to R18 from the review of the
fixed plan. R19 to R21 come from the review of the configuration read stage, the
one RTL change made for timing after freeze, which was reviewed against the
requirements and the specification alone. R22 was found by simulation at the
top's ports after freeze, and its fix changes the handshake between the two
sides of the AHB bridge. R23 to R29 come from the review of the dequeue loop
change, which frees a port FIFO entry at word 8 of its cell through a tail
register and holds a pick that finds the FIFO full. The runs named below are
those of the testbench in ``tb/``. The
status gives the state of the design as it stands after the first placement of
both levels. A finding is met when its test or run has passed, and open
otherwise. The bench figures are those printed by the testbench's runs on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 7 28 24 17 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - critical
     - Port 0 alone, with its request arriving one cycle after the queue-state
       read's fixed turn in the 7-cycle slot. It waits 6 cycles and then passes
       about 10 stages, 13 to 16 cycles from grant to the first FIFO word
       against the required 10.
     - A dequeue has priority on every SRAM and starts in the cycle its request
       reaches the arbiter. HEC is computed after the FIFO. The loop has nine
       stages.
     - ``dequeue`` run, ``FIGURE dequeue_cycles`` at most 10
     - Met. The ``dequeue`` run prints ``FIGURE dequeue_cycles 9``.
   * - R2
     - high
     - The port FIFO was sized at three cells or more, and the requirements fix
       two.
     - Two-cell flop FIFO, with grants limited to the room for whole cells.
     - ``linerate`` run, ``FIGURE line_cycles_per_cell`` at most 13.5
     - Met. The ``linerate`` run prints ``FIGURE line_cycles_per_cell 13.50``.
   * - R3
     - critical
     - PW 3 expects 100. Packet 101 is held, then 100 arrives and releases
       position 101 before ``buf_mgr`` has returned 101's head and tail.
       ``pw_check``, ``buf_mgr`` and the sweep each rewrite the whole 256-bit
       entry, so one overwrites another and cells leak or leave out of order.
     - ``pw_check`` is the only writer of the PW table. The entry of a packet in
       flight stays in its register until the cells are placed, the sweep and
       register writes are commands in its pipeline, and the sweep skips a PW
       with a packet in flight.
     - Murphi pipeline model, ``reorder`` run (back-to-back packets of one PW
       with hold and release, a timeout during a packet, a register write
       during traffic)
     - Met. Both Murphi models find no error, and the ``reorder`` run passes.
   * - R4
     - high
     - 32 connections hashed into 256 single entries have a 13% chance of no
       collision. With 256 connections about 94 cannot be placed and all their
       cells are dropped.
     - A lookup searches the 32 entries of its port's block in up to six reads.
       The final form of the search is given in R18.
     - ``fullset`` run
     - Met in the form of R18.
   * - R5
     - medium
     - All ports busy. VC A (T = 2 slots, L = 0) is picked in slot s, waits 49
       cycles in the top and leaves in s + 2. A2, picked in s + 2, leaves in
       s + 3, a spacing of one slot on the line.
     - TAT advances at departure, seen through the FIFO read pointer, and a VC
       has at most one cell between grant and departure.
     - GCRA check of every VC on the lanes in the ``workload`` and ``linerate``
       runs with all ports loaded
     - Met. The GCRA check passes in the ``workload`` and ``linerate`` runs.
   * - R6
     - medium
     - 5% of one-cell packets arrive one place early. A release needs two more
       link accesses in a slot that already uses six of seven cycles on one link
       memory, and the rate falls to about 7.35 cycles per cell.
     - The free list is a 512-bit flop vector with a find-first allocator and
       uses no SRAM access.
     - ``workload`` run with reordered packets, ``FIGURE core_cycles_per_cell``
       at most 7
     - Met. The ``workload`` run prints ``FIGURE core_cycles_per_cell 6.86``,
       where the stream itself allows 6.81. The two-cycle release walk and the
       overlapped lookups are part of this figure.
   * - R7
     - critical
     - Buffer full. Packet 502 (3 cells, distance 2) is held at SOP and all its
       cells are dropped. A position with only head and tail cannot say "no
       cells", so its release walks a stale chain (repeated cells, corrupt free
       list), or the packet looks like a gap and a later copy is accepted.
     - A position can be seen with no cells. Its release only advances E.
     - ``drops`` run (held packet with every cell dropped by a full buffer or
       a VC miss, then its duplicate)
     - Met. The ``drops`` run passes.
   * - R8
     - high
     - ``rst_n`` is low for 1 us at power-up and pclk5 starts 1 ms later. The
       pclk side keeps its power-up state, the core side writes cells into a FIFO
       whose reader is in reset, and TATs set meanwhile stall VCs when the slot
       count resets.
     - A flag that the pclk side is out of reset crosses to core_clk. It gates
       grants and FIFO writes, and its arrival clears the TATs.
     - ``resets`` run (a pclk started late, a pclk stopped during traffic, each
       reset alone)
     - Met. The ``resets`` run passes.
   * - R9
     - high
     - The 16-bit slot count wraps every 2.83 ms. VC 7, idle for 1.5 ms, reads its
       TAT as far in the future and stalls for 1.33 ms while its queue
       overflows.
     - Every slot, an idle VC whose TAT is behind the current slot gets TAT =
       current slot.
     - Reference model test ``test_idle_vc_across_count_wrap``
     - Met in the reference model. The RTL has not been run across a whole count
       wrap (2.83 ms).
   * - R10
     - high
     - PW 4 expects 65,535 and packet 1 arrives first. Modulo 65,536 the
       distance is 2, but it is 1 because 0 is skipped. Packet 2 is then dropped
       as a duplicate and the PW stalls.
     - Distances, the history and the late test use the space of 65,535
       numbers.
     - Murphi message model across the wrap, ``reorder`` run at the sequence
       wrap
     - Met. The message model finds no error across the wrap, and the
       ``reorder`` run passes.
   * - R11
     - medium
     - A register write made just after reset is erased when the initialisation
       clears that row.
     - The register bus answers with ERROR until the initialisation ends.
     - ``ahb`` and ``resets`` runs (an access in the first cycle after each
       reset ends)
     - Met. The ``ahb`` and ``resets`` runs pass.
   * - R12
     - critical
     - TXD0 against txc0 at SS with 3% setup uncertainty on txc (96 ps) has
       70 - 96 = -26 ps of slack before any skew, and in shift 300 ps gives
       -230 ps.
     - The lane window is a skew check between outputs of one pclk edge, with
       10 ps of uncertainty on txc on both sides, applied in func. In shift the
       lanes are ordinary pclk outputs.
     - Lane report from extracted parasitics at SS and FF, top sign-off run
     - Open. The constraints carry the fix, but the lane report needs the clock
       tree, routing and extraction, which have not been done.
   * - R13
     - critical
     - The kit has no MUX2. An AO22 mux with pclk as data gives 21 ps of skew at
       SS between TXD and TXC, 20 ps of OCV without credit and a 14 ps glitch.
     - A rising-edge and a falling-edge flop into an XOR2 per line, TXC built
       alike, all on one leaf clock net.
     - Lane report, partition timing at both corners, every lane bit checked on
       both edges in every bench run
     - Open. The lane structure is built and every lane bit passes on both edges
       in every run. In the first placement of both levels, with ideal pclk, the
       18 data lines of the partition arrive within 15 ps of each other on
       rising launches and 20 ps on falling launches. Partition timing after the
       clock tree and the lane report have not been run.
   * - R14
     - high
     - The stock tree put the SRAMs 150 ps before the flops and block flops
       85 ps after (235 ps against 100). The 1,784 SRAM inputs need 55 ps of hold,
       about five buffers each, 8,900 cells not counted.
     - SRAM clock pins come off the register tree after it is built, 40 to 60 ps
       ahead of their drivers. Partition pins are reached earlier by their
       measured insertion. Hold buffers are counted at the top.
     - Flat timing (core_clk skew and insertion across levels), hold at FF, the
       top's cell count
     - Open. No clock tree has been built and flat timing has not been run. The
       top synthesised to 34,822 cells and placed at 37,582 before any hold
       buffer (first placement of both levels), above the 36,000 cells of its
       sign-off limit.
   * - R15
     - high
     - Partition straps end on M6 and the top's supply is on M8 and M9, with M7
       given to signals over the partitions, so 41% of the die has no feed. Each
       level was also allowed 2.5% drop, and the drops add.
     - M7 supply straps over each partition join M8 to the M6 straps. The limit
       is shared as 0.75% in a partition and 1.75% at the top.
     - Sign-off grid and ir checks at both levels
     - Open. The top grid has M7 straps over the partitions from the first
       placement of both levels. The grid and IR checks of the sign-off run have
       not been run.
   * - R16
     - medium
     - A VC with T = 4 and L = 0 alone on its port becomes eligible in slot TAT,
       is granted there and starts in TAT + 1 at the earliest. Its cells are 5
       slots apart, 20% under its rate, and a VC with T = 1 gets half its rate.
     - Eligibility compares TAT - L with the earliest slot in which a cell granted
       now can start (current slot + 1 + whole cells in the FIFO or granted).
     - GCRA check in the ``linerate`` and ``workload`` runs, ``FIGURE
       line_cycles_per_cell``
     - Met. The GCRA check passes in the ``linerate``, ``workload`` and
       ``fullset`` runs, where ``fullset`` checks runs of eight cells at T = 2
       to 9.
   * - R17
     - high
     - After a reset the PW's window restarts at 1. A sender continuing at
       40,000 lies 25,536 numbers behind it, and its packets are dropped as late
       until its numbers wrap, 25,536 packets. A sender that restarts at 1 while
       E is 1,000 loses 999 packets the same way.
     - Per-PW resync. After reset, after a host request or after a run of
       ``RESYNC_LATE`` late packets, the next sequenced packet sets E.
     - ``reorder`` and ``resets`` runs
     - Met. The ``reorder`` and ``resets`` runs pass.
   * - R18
     - high
     - Six hashed probes cannot place every set of connections of one port.
       Seven keys whose probes fall on the same six entries leave the seventh
       without a place.
     - The host keeps each block sorted and a map table gives each entry's VC.
       The lookup is a bisection of at most six reads.
     - ``fullset`` run, reference model tests ``test_insert_keeps_every_key_findable``
       and ``test_delete_keeps_other_keys_findable``
     - Met. The ``fullset`` run places ``PORT_VCS`` (21) connections on every
       port and passes, and so do the reference model tests.
   * - R19
     - medium
     - The read stage adds 264 flops to the top (8 x 33), about 96 um2 once
       scanned. The specification's planned utilisation of the top was 54.28%
       before the change, over the 54% limit, and 54.35% with it.
     - None in the outline, which is frozen. The planned figure was an estimate
       from before layout; the limit is judged on the routed top.
     - Level figures check on the top's next routed layout
     - Open. No layout with the change has been routed yet.
   * - R20
     - low
     - The specification counts the longest register access as a port register
       of 17 core cycles in the ``ahb_hresetn`` minimum, while the change's run
       record counts 11 cycles from the request in core_clk to the
       acknowledge. The two count different spans and neither says which.
     - The 17-cycle figure stays as the bound in the reset derivation, which
       gives 28.9 ns and a minimum of 32 ns (eight hclk periods). It holds for
       any access of up to 20 core cycles.
     - ``ahb`` and ``resets`` runs
     - Met. Since R22 the minimum counts no register access.
   * - R21
     - low
     - The request direction (``prt_req``, ``prt_write``, ``prt_addr``,
       ``prt_wdata`` and the synchronous resets of the bus registers) still
       crosses the die in one core cycle. No failing path was shown; the third
       top build reported only the answer path.
     - None unless layout shows a miss. An outgoing stage would add one cycle.
     - Setup at SS in the top's sign-off and the flat timing check
     - Open. No layout with the change has been timed yet.
   * - R22
     - high
     - A ``PW_ENTRY`` read waits for a free entry line behind the release
       walk of 160 held cells (about 285 ns). ``ahb_hresetn`` of 32 ns cuts
       it, the hclk side leaves reset and raises the next request while the
       core side is still busy, and the read's acknowledge and data answer
       the ID read that follows (0x00000017 with OKAY). The ID read is never
       made. The minimum rested on a port register as the longest access.
     - The core side marks an access withdrawn when its request falls before
       the access ends, drops its acknowledge and takes the next request
       only after it. The ``ahb_hresetn`` minimum then counts no register
       access and is 16 ns.
     - ``resets`` run (``hresetn_cuts_long_access``, ``hclk_resets``,
       ``ahb_reset_sweep``, ``reset_trial``)
     - Met. The ``resets`` run passes.
   * - R23
     - critical
     - Six ports backlogged with their pclks in phase. Every port frees an
       entry at the end of the same slot, and the refill of the last one
       waits 35 core cycles in the arbiter. The loop from the free to the
       next cell's write pointer at pclk took about 38 ns of the 43.2 ns slot
       without that wait, so about one slot in four on every lane was idle,
       and with eight ports the top delivered one cell every 7.9 core cycles.
     - The line copies words 9 to 26 into an 18-word tail register and frees
       the entry at word 8, and the shaper holds a pick that finds the FIFO
       full. The refill then has 73.6 ns and needs 69.2 ns with the
       arbiter's longest wait.
     - ``outrate`` run (eight ports in phase and spread, six ports and two
       ports in phase)
     - Met. The ``outrate`` run passes with no idle cell on six or two
       backlogged lanes.
   * - R24
     - high
     - Seven ports backlogged in phase need 49 core cycles of service in a
       48.6-cycle slot. With the entry freed at word 14 (a 12-word tail), the
       last port's refill (wait 44 cycles) misses its slot, the next round
       has six requests, and the arbiter idles: 7.09 core cycles per cell in
       an event model of the plan's timings.
     - The tail holds 18 words and the entry is freed at word 8, 28.8 ns
       before the cell ends, which covers the wait for the rest of the
       current slot and six ports (48 cycles).
     - ``outrate`` run, eight ports; a seven-port case is not in the bench
     - Open for seven ports, which no run measures.
   * - R25
     - medium
     - Six ports backlogged and two light ports ahead in round robin order
       make the worst refill wait 41 to 48 cycles, not the 35 of five
       backlogged ports that the budget first counted.
     - The budget counts the rest of the arbiter's slot and six ports
       (48 cycles) and both crossing path limits.
     - Specification, FIFO and crossings (budget table)
     - Met in the plan. No run has light ports beside six backlogged ones.
   * - R26
     - high
     - If the core side took departures from a pointer that moves at word 8,
       the FIFO count would still include the cell on the line, and a held
       pick could start one slot before TAT - L.
     - Departures come from the read pointer, which moves when the cell
       starts, and the free pointer gives FIFO room alone. The plan says so.
     - Conformance check of the bench (every cell against its VC's T and L)
       in all runs
     - Met. Every run passes its conformance check.
   * - R27
     - medium
     - With departures at word 8, a lone VC at T = 1 would get every other
       slot, because its next grant waits for the departure.
     - As R26: the departure is the cell's start.
     - ``linerate`` run, ``FIGURE line_cycles_per_cell`` at most 13.5
     - Met. The ``linerate`` run prints 13.50.
   * - R28
     - low
     - A write of T = 0 that lands while a pass is running, with the pick
       then held behind a full FIFO, could be granted long after the write.
     - A write of T or L drops the held pick, and the pass restarts.
     - ``fullset`` run, which writes T of backlogged VCs while their port's
       pclk is stopped and its FIFO is full
     - Met. The ``fullset`` run passes.
   * - R29
     - low
     - With pclk stopped after word 8, entry A is refilled, entry B is full
       and the tail register still holds bytes 24 to 47 of the cell on the
       line, so the port holds more than two cells.
     - The FIFO holds two cells. The tail register is part of the line's
       output stage and holds only words of a freed entry, as the plan
       states.
     - Specification, FIFO and crossings
     - Met in the plan.

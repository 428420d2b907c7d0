=======================
Hopea-PWE interface
=======================

The top, ``hopea_pwe``, has one packet stream in, one AHB-Lite slave and eight
lanes out. Each partition, ``pwe_port``, has a cell bus, enqueue events and a
register bus from the top, dequeue grants to the top and one lane. The line
format and the function behind the registers are given in the Hopea-PWE
specification.

Top ports
=========

Every output is a flop output, except the lane outputs, which come from the XOR
of the lane cluster.

Packet stream
-------------

================ ===== ===== ==========================================================
Port             Dir   Width Meaning
================ ===== ===== ==========================================================
``pkt_valid``    in    1     A beat is offered.
``pkt_ready``    out   1     The block takes a beat at a rising edge of core_clk when
                             ``pkt_valid`` and ``pkt_ready`` are both 1. It is 0 in
                             core reset and while the tables are initialised.
``pkt_sop``      in    1     First beat of a packet.
``pkt_eop``      in    1     Last beat of a packet. May be set on the SOP beat.
``pkt_data``     in    64    Byte 0 of the beat on bits 63:56.
``pkt_bcnt``     in    4     Valid bytes in the beat, 1 to 8, from bit 63 down. Below 8
                             only with ``pkt_eop``.
``pkt_pw``       in    6     PW number, read with ``pkt_sop``.
================ ===== ===== ==========================================================

``pkt_valid`` may be low between the beats of a packet. The source must start
every packet with ``pkt_sop`` and end it with ``pkt_eop``. The block's behaviour on
a stream that breaks these rules is not specified.

AHB-Lite slave
--------------

================== ===== ===== ===============================================
Port               Dir   Width Meaning
================== ===== ===== ===============================================
``ahb_hsel``       in    1     Slave select
``ahb_haddr``      in    16    Byte address
``ahb_htrans``     in    2     IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``     in    1     Write when 1
``ahb_hsize``      in    3     Must be 2 (32 bits)
``ahb_hwdata``     in    32    Write data, one cycle after the address
``ahb_hready``     in    1     Previous transfer has completed on the bus
``ahb_hreadyout``  out   1     Low for wait states
``ahb_hresp``      out   1     0 OKAY, 1 ERROR
``ahb_hrdata``     out   32    Read data, valid with OKAY
================== ===== ===== ===============================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``htrans[1]`` are 1,
and ``ahb_haddr[1:0]`` are ignored. The bridge inserts wait states while the
access crosses to core_clk and back, and it takes one transfer at a time. IDLE and BUSY transfers get a zero-wait
OKAY response. An ERROR response takes the standard two cycles and has no effect
on any register. ERROR is returned for

* a transfer with ``ahb_hsize`` other than 2,
* an address outside the register map (0x0014 to 0x001C, 0x0058 to 0x0FFF,
  0x1800 to 0x1FFF, 0x2C00 to 0x2FFF and 0x3800 to 0x7FFF),
* any transfer while the core side is in reset or the tables are being
  initialised.

A write to a read-only register or field is ignored with an OKAY response.
The hclk side of the bridge stays in reset for two hclk edges after the reset
pins rise. A transfer seen during the reset, from its first hclk edge on, is
held in wait states and run once the hclk side is out of reset. It is answered
with ERROR instead if the core side was in reset or initialising when the
transfer was seen, or enters reset while the transfer is held.

The bridge holds ``ahb_hreadyout`` low while the request crosses to core_clk,
the register access is made and the acknowledge crosses back. Let N be the
core cycles from the hclk edge that raises the request to the core_clk edge
that raises the acknowledge. The access then has at most N x 0.889 / 4 wait
states, rounded up, plus 3. A transfer whose address phase follows the end of
the previous access without an idle cycle waits one hclk cycle more, because
the previous acknowledge is still falling. An ERROR for ``ahb_hsize`` or for
the core side's state comes without wait states, and an unmapped address gets
its ERROR after the wait states of a global register.

================================== ======= ========= ===========
Access                             N alone N largest Wait states
================================== ======= ========= ===========
Global registers and counters      6       6         5
STATUS and port windows            13      13        6
``VC_KEY`` word 0 write            9       9         6
``VC_MAP`` read                    9       11        6
``VC_MAP`` write, ``VC_KEY`` word  9       16        7
1 write
``VC_KEY`` read                    11      18        8
``QSTATE``                         10      12        6
``PW_ENTRY``                       11      1,255     282
================================== ======= ========= ===========

The largest figures hold under any traffic on the stream, the lanes and the
bus. A ``VC_KEY`` read or word 1 write and a ``VC_MAP`` write wait up to 7
cycles for the gap between two lookups, a ``VC_MAP`` read up to 2, and a
``QSTATE`` access up to 2 for a cycle without a dequeue or append. A
``PW_ENTRY`` access waits for a free entry line in ``pw_check`` while both
lines wait for hold answers, and ``buf_mgr`` gives those only after every
command ahead of them. The longest of these is a release walk of every cell in
the buffer. A walk takes 2 core cycles per cell, or up to 2.34 with a dequeue
in every cell slot, since a dequeue stops the walk's append in its first two
cycles and its link read in the third, so 512 cells take up to 1,196 cycles.
The pipeline ahead of ``buf_mgr`` holds up to five cells of held packets, which
add up to 35 cycles of lookup. With 7 cycles in the bridge and ``cfg_bus`` and
17 from the end of the walk to the acknowledge of ``pw_check``, N reaches 1,255
(1.12 us). After an ``ahb_hresetn`` the first access also waits for the end of
an access left in flight in core_clk, up to the same figure.

Lanes
-----

================= ===== ======= ==============================================
Port              Dir   Width   Meaning
================= ===== ======= ==============================================
``txdN``          out   16      Line word, first octet on bits 15:8
``txsocN``        out   1       1 on word 0 of every cell, idle cells included
``txparN``        out   1       Odd parity over ``txdN``
``txcN``          out   1       Forwarded pclkN, high after the rising edge
================= ===== ======= ==============================================

One word is sent per pclkN edge, the first on the rising-edge half. At the pins
every line switches within 70 ps of its ``txcN`` edge, on both edges. The lane
flops are not reset. With pclkN running, every line of the lane is low from the
second rising pclkN edge after ``rst_n`` falls, and the last high phase of
``txcN`` before that edge can last a whole cycle. After ``rst_n`` rises,
``txcN`` runs again from the fourth rising pclkN edge, and the first cell, an
idle cell, starts with ``txsocN`` on the fifth. Until then the lines show the
state of the lane flops.

Clocks, resets and test
-----------------------

=================== ===== ======= ================================================
Port                Dir   Width   Meaning
=================== ===== ======= ================================================
``core_clk``        in    1       1.125 GHz
``hclk``            in    1       250 MHz, asynchronous
``pclk0..7``        in    1 each  312.5 MHz, asynchronous to all and each other
``rst_n``           in    1       Active low, asynchronous, the whole block.
                                  At least 12 ns.
``ahb_hresetn``     in    1       Active low, asynchronous, hclk side of the
                                  bridge only. At least 16 ns.
``scan_en``         in    1       0 in func, 1 in shift
``scan_mode``       in    1       0 in func, 1 in shift. Holds every synchronised
                                  reset inactive.
``scan_in``         in    18      Chain inputs, one per clock domain and level
``scan_out``        out   18      Chain outputs
=================== ===== ======= ================================================

Partition ports
===============

All partition inputs are captured in flops at the pins. All outputs except the
lane come from flops.

================= ===== ===== ===============================================================
Port              Dir   Width Meaning
================= ===== ===== ===============================================================
``core_clk``      in    1     Core clock
``pclk``          in    1     Line clock of the port
``rst_n``         in    1     Raw block reset, synchronised to pclk inside
``core_rst_n``    in    1     The top's synchronised core reset, used as a synchronous reset
``cb_valid``      in    1     Cell bus beat valid. A cell is seven beats in consecutive cycles.
``cb_first``      in    1     First beat of a cell
``cb_vc``         in    5     VC of the cell, valid on every beat
``cb_data``       in    64    Beat data. Beat 0 bits 63:32 are the ATM header word.
``enq_valid``     in    1     One cell was linked into queue {port, ``enq_vc``}
``enq_vc``        in    5     VC of the enqueued cell
``deq_valid``     out   1     One-cycle grant of the head cell of VC ``deq_vc``
``deq_vc``        out   5     VC of the grant. It changes every cycle while ``deq_valid`` is 0.
``cfg_req``       in    1     One-cycle register request
``cfg_write``     in    1     Write when 1
``cfg_addr``      in    10    Word address in the port window (byte offset bits 11:2)
``cfg_wdata``     in    32    Write data
``cfg_ack``       out   1     One-cycle acknowledge, 3 cycles after ``cfg_req``
``cfg_rdata``     out   32    Read data, valid with ``cfg_ack``
``txd``           out   16    Line word
``txsoc``         out   1     Start of cell
``txpar``         out   1     Odd parity over ``txd``
``txc``           out   1     Forwarded pclk
``scan_en``       in    1     Scan enable
``scan_mode``     in    1     Scan mode
``scan_in``       in    2     [0] core_clk chain, [1] pclk chain
``scan_out``      out   2     [0] core_clk chain, [1] pclk chain
================= ===== ===== ===============================================================

The partition grants only while its FIFO has room for a whole cell, counting
cells granted and not yet written, so at most two grants are outstanding. It
grants only a VC whose backlog is above 0. The top serves every grant with one
cell on ``cb_*`` and holds a 2-entry request FIFO per port. A new ``cfg_req``
comes only after the previous ``cfg_ack``.

Register map
============

The registers are 32-bit words at AHB byte addresses. Reserved bits read 0 and
writes to them are ignored. Every reset value below holds after ``rst_n`` and
the table initialisation that follows it.

Global registers
----------------

======== ================ ====== ======= ========== ===========================================
Address  Name             Bits   Access  Reset      Meaning
======== ================ ====== ======= ========== ===========================================
0x0000   ID               31:0   RO      0x48505745 Block identifier
0x0004   STATUS           0      RO      1          Initialisation done
\                         15:8   RO      0          Bit 8 + n is ``PORT_STATUS`` bit 0 of port
                                                    n, read from the eight partitions at once
0x0008   SWEEP_LIMIT      15:0   RW      0          Sweep rounds without progress before a
                                                    PW's window is flushed, 0 = never
0x000C   RESYNC_LATE      7:0    RW      0          Consecutive late packets that set a PW's
                                                    resync, 0 = never
0x0010   FREE_CELLS       9:0    RO      512        Free buffer cells
======== ================ ====== ======= ========== ===========================================

Counters
--------

Every counter is 32 bits, read-only, reset to 0 and wraps. A packet or cell is
counted once, at the place named. The counters of ``pw_check`` (``CNT_PKT_IN``,
``CNT_CW_ERR``, ``CNT_LATE``, ``CNT_DUP``, ``CNT_LOST``, ``CNT_TIMEOUT`` and
``CNT_DISABLED``) show an event about 3 core cycles after it, and a late or
duplicate drop one cycle later than that.

======== ================ ==========================================================
Address  Name             Counts
======== ================ ==========================================================
0x0020   CNT_PKT_IN       Packets taken from the stream (SOP beats)
0x0024   CNT_CW_ERR       Packets dropped because control word bits 31:28 are not 0
                          or the packet is shorter than 4 bytes
0x0028   CNT_CELL_IN      Whole cells cut from the payloads of packets not dropped
0x002C   CNT_FRAG         Trailing fragments of 1 to 51 bytes dropped
0x0030   CNT_VC_MISS      Cells dropped because their key is not in the VC table
0x0034   CNT_BUF_FULL     Cells dropped at LINK or HOLD because no cell was free
0x0038   CNT_QLIMIT       Cells dropped at LINK or RELEASE because the queue count
                          had reached its limit
0x003C   CNT_LATE         Packets dropped as late
0x0040   CNT_DUP          Packets dropped as duplicates
0x0044   CNT_LOST         Sequence numbers passed over as lost
0x0048   CNT_CELL_ENQ     Cells linked into VC queues
0x004C   CNT_CELL_DEQ     Cells dequeued to the ports
0x0050   CNT_TIMEOUT      Held or seen positions passed by a timeout flush
0x0054   CNT_DISABLED     Packets dropped because their PW is disabled
======== ================ ==========================================================

When the block is quiet and no packet is held, the counters obey

* CNT_PKT_IN = CNT_CW_ERR + CNT_DISABLED + CNT_LATE + CNT_DUP + packets
  accepted,
* CNT_CELL_IN = CNT_VC_MISS + CNT_BUF_FULL + CNT_QLIMIT + CNT_CELL_ENQ,
* CNT_CELL_ENQ = CNT_CELL_DEQ + the sum of the queue counts, and
* CNT_CELL_DEQ = the sum of CELLS_SENT over the ports + the cells in the port
  FIFOs.

Tables
------

====================== ============ ====== ====== ===== =========================================
Address                Name         Bits   Access Reset Meaning
====================== ============ ====== ====== ===== =========================================
0x1000 + 32 pw         PW_ENTRY     0      RW     0     Enable
                       word 0
\                                   3:1    RW     0     Port of the PW
\                                   4      W1S    1     Resync. Writing 1 sets the resync state,
                                                        writing 0 has no effect. Reads the state.
\                                   12:5   RO     0     Run of consecutive late packets
\                                   31:16  RO     0     Expected sequence number E
0x1004 + 32 pw + 4 k   PW_ENTRY     31:0   RO     0     Window, history, age and counts of the
                       word k = 1-7                     PW, laid out in the specification.
                                                        Writes are ignored.
0x2000 + 8 e           VC_KEY       15:0   RW     0     VCI, staged
                       word 0
\                                   27:16  RW     0     VPI, staged
0x2004 + 8 e           VC_KEY       5:0    RW     0     PW. A write commits {PW, VPI, VCI} to
                       word 1                           entry e.
0x2800 + 4 e           VC_MAP       4:0    RW     0     VC of the key in entry e
0x3000 + 8 q           QSTATE       9:0    RO     0     Cells in queue q
                       word 0
\                                   25:16  RW     0     Limit. A cell is accepted while the count
                                                        is below it, so 0 accepts none.
0x3004 + 8 q           QSTATE       15:0   RO     0     Cells dropped at the limit of queue q,
                       word 1                           wrapping. Buffer-full drops are not
                                                        counted here.
====================== ============ ====== ====== ===== =========================================

Here pw is 0 to 63, e is 0 to 255 (entry i of port n is e = 32 n + i) and q is 0
to 255 (q = {port, VC}). The staging register of ``VC_KEY`` word 0 is shared by
all entries, so a word 1 write commits the last VPI and VCI written to any word 0.
The staging register is not reset, so after power-up and ``rst_n`` a word 0 write
must come before the first word 1 write. Reads of ``VC_KEY`` return the committed
entry, which the initialisation clears.

Port windows
------------

The window of port n starts at 0x8000 + 0x1000 n. The partition sees the byte
offset bits 11:2 on ``cfg_addr``. Unmapped offsets, and the VC registers of
v at or above ``PORT_VCS`` (21), read 0 and ignore writes.

``SLOT_COUNT``, ``CELLS_SENT`` and ``IDLE_SENT`` count a slot when it starts on
the pclk side, 2 pclk cycles before its first word reaches the pins, or 2.5
cycles for a slot that starts on the falling-edge half. ``SLOT_COUNT`` reads 1 in
the first slot after reset. With pclk running, a read of ``SLOT_COUNT`` counts
every slot that started before the hclk edge that ends the read's address phase.
``CELLS_SENT`` and ``IDLE_SENT`` are copied whole from the pclk side under a
handshake, and a read of either counts every slot that started more than 4.7 ns
before that edge, because the count is sampled at least one hclk and 7 core_clk
periods after that edge and its copy is at most 3 pclk and 6 core_clk periods
old. A read can also count later slots. While pclk is stopped, ``PORT_STATUS`` stays 1 and
``SLOT_COUNT``, ``CELLS_SENT`` and ``IDLE_SENT`` hold their values. After ``rst_n``
all four read 0 until the pclk side is out of reset.

============== ============ ====== ====== ================ =============================================
Offset         Name         Bits   Access Reset            Meaning
============== ============ ====== ====== ================ =============================================
0x000 + 16 v   VC_OUT       15:0   RW     0                Outgoing VCI
\                           27:16  RW     0                Outgoing VPI
\                           29:28  RW     0                CLP rule (0 keep, 1 set, 2 clear, 3 keep)
0x004 + 16 v   VC_GCRA      13:0   RW     0                T in slots per cell, 0 = never eligible
\                           29:16  RW     0                L in slots
0x008 + 16 v   VC_STATE     15:0   RO     0, then the slot TAT
                                          count while the
                                          VC is idle or at
                                          T = 0
\                           25:16  RO     0                Backlog
0x00C + 16 v   VC_SENT      31:0   RO     0                Cells of VC v started on the line
0x800          PORT_STATUS  0      RO     0                pclk side running, as seen in core_clk
0x804          DEQ_MAX      7:0    RW     0                Longest grant to first FIFO word in core
                                                           cycles since the last write, counting
                                                           the edge that sets ``deq_valid`` and
                                                           the edge that writes the first FIFO
                                                           word. Any write clears it.
0x808          CELLS_SENT   31:0   RO     0                User cells started on the line
0x80C          IDLE_SENT    31:0   RO     0                Idle cells started on the line
0x810          SLOT_COUNT   15:0   RO     0                Line slot count as seen in core_clk
============== ============ ====== ====== ================ =============================================

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, either order can be seen and both are
correct. The test column names the testbench run that covers the case and, in
parentheses, the part of it that does.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Outcome
     - Test
   * - Enqueue and dequeue on one queue
     - Both take effect. The dequeue has priority on every SRAM and the count
       stays exact. A partition learns of a cell only from its enqueue event,
       so it never grants a queue that is empty in the top.
     - every run (``workload``, ``linerate``)
   * - Grants of several ports in one cycle
     - ``deq_arb`` serves the ports round robin, one cell per slot. The
       10-cycle dequeue bound holds only for a port without contention.
     - ``workload``, ``fullset``, ``outrate``
   * - Dequeue and a cell store on one bank
     - The dequeue's row read goes first and the store is written in the next
       cycle without a dequeue read. No cell is lost.
     - ``workload``, ``linerate``
   * - Dequeue and a command on the link memory
     - The dequeue's link read and an append commit go first. A HOLD step
       and a release walk's read wait for a free cycle.
     - ``workload``, ``reorder``
   * - Dequeue, append and host access on the queue state
     - An append never reads the queue state in the first two cycles of a
       dequeue. A host read waits for a cycle with neither, and a host write
       for a cycle without a dequeue write-back or append commit. Every write
       is masked to its own fields.
     - ``workload``, ``ahb`` (``qstate_meets_cells``,
       ``deq_max_meets_dequeue``)
   * - A cell freed and a cell allocated in one cycle
     - Both take effect. The allocator searches the registered free map, so a
       freed cell can be allocated from the next cycle on.
     - ``workload``
   * - Enqueue event and grant of one VC in one cycle
     - The backlog is unchanged, so it stays exact.
     - ``linerate``, the backlog check at the end of every case
   * - Port FIFO written in core_clk and read in pclk
     - They never meet on one entry. An entry is written only after its free
       pointer has returned and read only after its write pointer has
       crossed.
     - ``linerate``, ``resets`` (``fifo_reset_sweep``)
   * - CELLS_SENT or IDLE_SENT read while the line counts
     - The counts are copied whole under a handshake, so a read returns a
       value within the bound given under Port windows, never a mix.
     - every run, ``ahb`` (``deq_max_meets_dequeue``)
   * - STATUS read while ports run or change state
     - The read goes to every partition at once, and each bit is the port's
       ``PORT_STATUS`` at its answer. Traffic is not affected.
     - ``ahb`` (after a port write), ``resets`` (a port's pclk stopped)
   * - AHB transfer right after another
     - The hclk side raises the next request only after the acknowledge of
       the earlier one has fallen, so each access gets its own answer.
     - ``ahb`` (back-to-back reads)
   * - Host write of PW word 0 while a packet of that PW is in flight
     - The write is a command in the ``pw_check`` pipeline and acts on the
       entry copy held for the packet, so neither is lost. A packet uses the
       enable and port current at its SOP decision for all its cells. Whether
       a packet at the same moment sees the old or new value is free.
     - ``ahb`` (``pw_entry_meets_packets``)
   * - Host read of a PW entry during traffic
     - The read returns the entry between two commands, never a mix. Which
       commands it follows is free.
     - ``ahb`` (``pw_entry_meets_packets``, ``sweep_meets_packets``)
   * - Timeout sweep and a packet or host access of the same PW
     - The sweep skips a PW with a packet in flight and visits it again in
       the next round. A host access and a sweep visit are commands of the
       pipeline, taken one at a time with the host first.
     - ``ahb`` (``sweep_meets_packets``)
   * - Host write of a VC key or map entry while a cell of that port is
       looked up
     - The write is executed between two lookups, at most 7 cycles after its
       request, so a cell sees the block wholly before or wholly after it.
       Which one is free. With the insertion and deletion order of the
       specification every live key is found with its own VC.
     - ``ahb`` (live insert under traffic)
   * - QSTATE limit write while a cell of that queue is enqueued or dequeued
     - The write changes only the limit field (masked write), so head, tail,
       count and drop count are never lost. The new limit applies to every
       append that reads the queue state after the write. A limit below the
       count removes no cell.
     - ``ahb`` (``qstate_meets_cells``, ``deq_max_meets_dequeue``)
   * - QSTATE read while a cell of that queue is appended
     - The read is a snapshot of the queue state, which may be up to two
       cycles older than the append in flight.
     - ``ahb`` (``qstate_meets_cells``)
   * - Cell when the buffer is full and its queue is at its limit
     - The buffer is checked first, so the cell counts in ``CNT_BUF_FULL``
       only.
     - ``ahb`` (``full_buffer_meets_limit``)
   * - DEQ_MAX write while a dequeue completes
     - The clear wins over a measurement that completes in the same cycle.
       Every measurement completed after it is kept.
     - ``ahb`` (``deq_max_meets_dequeue``)
   * - Counter read while it increments
     - The value is captured in one cycle and is either the value before or
       after the increment, never a mix of the two.
     - ``ahb`` (``sweep_meets_packets``, ``qstate_meets_cells``)
   * - VC_OUT or VC_GCRA write while the VC has traffic
     - A cell takes VC_OUT whole at its header rewrite. T and L apply from
       the next eligibility compare and leave TAT unchanged. Old or new for a
       cell at the same moment is free.
     - ``ahb`` (``vc_out_meets_backlog``), ``fullset``
   * - PW port or enable changed while the PW has held packets
     - Held cells keep the queue numbers found at their lookup and are
       released into them. A disabled PW's held packets are released by the
       timeout sweep.
     - ``ahb`` (``pw_port_meets_held``)
   * - SWEEP_LIMIT or RESYNC_LATE write during traffic
     - The new value applies from the next sweep visit or the next late
       packet.
     - ``ahb`` (writes under traffic), ``reorder``
   * - Stream beat offered during core reset or initialisation
     - Not taken, ``pkt_ready`` is 0 from the first rising core_clk edge of
       the reset. A beat taken at that edge is lost with the rest of the
       traffic.
     - ``resets`` (``first_cycle_after_rst_n``, ``reset_trial``)
   * - AHB access while the core side is in reset or initialising
     - ERROR response, no effect.
     - ``ahb``, ``resets`` (``reset_trial``, ``ahb_reset_sweep``)
   * - AHB access during hclk reset
     - Held in wait states from the first hclk edge of the reset on, and run
       when the hclk side leaves reset. The core side's readiness is judged
       when the transfer is seen, so a transfer seen while the core side is
       in reset or initialising gets ERROR even if the initialisation ends
       before the hclk side leaves reset. A held transfer also gets ERROR if
       the core side enters reset.
     - ``resets`` (``reset_start_transfers``, ``ahb_reset_sweep``,
       ``reset_trial``)
   * - AHB access in the first cycle after a reset ends
     - Taken normally after ``ahb_hresetn``. After ``rst_n``, ERROR until the
       initialisation has ended (STATUS bit 0).
     - ``resets`` (``first_cycle_after_rst_n``, ``hclk_resets``,
       ``ahb_reset_sweep``)
   * - ``ahb_hresetn`` while an access is in flight
     - The transfer gets an ERROR response. If the request has reached
       core_clk the access completes there and a write takes effect,
       otherwise it is not made. Which one is free. The core side drops the
       answer of that access, and the next access waits for its end and gets
       its own answer. A transfer whose OKAY response is on the bus when the
       reset starts completes with it.
     - ``resets`` (``hclk_resets``, ``ahb_reset_sweep``, ``reset_trial``,
       ``hresetn_cuts_long_access``, ``reset_start_transfers``)
   * - ``rst_n`` while an access is in flight
     - The transfer gets an ERROR response unless it completed before
       ``rst_n`` fell, and every register holds its reset value after the
       initialisation. A transfer whose OKAY response is on the bus when the
       reset starts completes with it.
     - ``resets`` (``fifo_reset_sweep``, ``ahb_reset_sweep``,
       ``reset_trial``, ``reset_start_transfers``)
   * - ``rst_n`` and ``ahb_hresetn`` together
     - The hclk side leaves reset two hclk edges after the later of the two
       rises, and answers ERROR until the initialisation has ended.
     - ``resets`` (``ahb_reset_sweep``, ``reset_trial``)
   * - Grant while the partition's pclk side is in reset
     - No grant is made and no FIFO word is written until the pclk flag is
       set. Enqueued cells wait in the top with their backlog counted.
     - ``resets`` (``disturb``, ``reset_trial``)
   * - ``rst_n`` while cells cross the port FIFO
     - The cells are lost with the rest of the traffic, and no entry or
       pointer from before the reset reaches the lane. The lane starts
       again with an idle cell, as given under Lanes.
     - ``resets`` (``fifo_reset_sweep``, lane check after each reset)

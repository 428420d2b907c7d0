==========================
Hopea-PWE specification
==========================

Design
======

Hopea-PWE receives N-to-one ATM pseudowire packets on one 64-bit stream, rebuilds
their cells, queues the cells per VC in a shared 512-cell buffer and sends them on
eight framer lanes. It is built in ASAP7 at 1.125 GHz as a top, ``hopea_pwe``, and
one partition, ``pwe_port``, which is hardened once and placed eight times
(``u_port0`` to ``u_port7`` from west to east). The top holds all 14 SRAMs.

The top works in cell slots of 7 core cycles and sustains one cell in and one
cell out per slot (160.7 Mcells/s). A dequeue has priority on every SRAM and
starts in the cycle its request reaches the arbiter. Enqueues, reorder releases
and register accesses use the remaining cycles of the slot. Each port sends one
54-octet cell every 13.5 pclk cycles (23.1 Mcells/s per lane). The eight lanes
together can carry more than the top delivers, so idle cells appear on every lane
even at full load.

The units of the top, in the order a cell passes them, are listed below.

================ ================================================================
Unit             Function
================ ================================================================
``ingress``      Pin flops and an 8-beat skid FIFO. ``pkt_ready`` is a flop
                 computed from the FIFO's free space alone.
``pw_check``     Strips and checks the control word, owns the PW table and the
                 reorder windows, and runs the timeout sweep.
``cell_cut``     Aligns the payload and cuts it into 52-byte cells.
``vc_lookup``    Finds each cell's VC by bisection in the VC table of its port.
``buf_mgr``      Free list, cell buffer, link memories and queue state.
``deq_arb``      Round robin over the ports' dequeue requests.
``egress``       Group mux, cell register and the 64-bit spine to the ports.
``ahb_bridge``   AHB-Lite slave on hclk and the request crossing to core_clk.
``cfg_bus``      Register decode, global registers and the port register bus.
``table_init``   Clears the tables after a core reset.
================ ================================================================

Function
========

Packet stream and control word
------------------------------

A packet is a 4-byte control word followed by whole 52-byte cells. Byte 0 of the
stream is the most significant byte everywhere (bits 63:56 of a beat, bits
415:408 of a cell). The control word is checked as follows.

============ ========== ================================================
Bits         Field      Use
============ ========== ================================================
31:28        fixed      Must be 0000, else the packet is dropped
                        (``CNT_CW_ERR``).
27:24        flags      Ignored.
23:22        reserved   Ignored.
21:16        length     Ignored.
15:0         sequence   0 means unsequenced.
============ ========== ================================================

A packet of fewer than 4 bytes is dropped as a control word error. A packet of a
disabled PW is dropped and counted in ``CNT_DISABLED``. The control word check
comes first, then the enable check, then the sequence check. Every packet taken
from the stream is counted in ``CNT_PKT_IN``.

The ATM cell inside a packet carries a 4-byte NNI header without HEC, followed by
48 payload bytes.

========= =========
Bits      Field
========= =========
31:20     VPI
19:4      VCI
3:1       PTI
0         CLP
========= =========

Reorder window
--------------

Sequence numbers run from 1 to 65,535. Counting skips zero, so the successor of
65,535 is 1 and every distance is taken in a space of 65,535 numbers. The
distance from the expected number E to a packet's number s is

  d = s - E, plus 65,535 when s < E.

A packet with d from 0 to 32,767 is ahead of E, and one with d from 32,768 to
65,534 lies 65,535 - d numbers behind E. Each PW has eight window positions,
E to E + 7. The position E + k is empty, held (a packet with cells, given by the
head and tail of its chain) or seen (a packet that was accepted with no cells,
because it had none or all its cells were dropped).

The decision for a sequenced packet of an enabled PW is made at SOP.

================= ==============================================================
Case              Action
================= ==============================================================
d = 0             The cells are linked straight into their VC queues. E then
                  advances past this packet and past every following position
                  that is held or seen, and each held packet passed is released
                  into its VC queues in sequence order.
d = 1 to 7,       The cells are held on a chain in the link memory. At EOP the
position empty    position becomes held, or seen if no cell was kept.
d = 1 to 7,       Duplicate. The packet is dropped (``CNT_DUP``).
position in use
d = 8 to 32,767   The window moves up so that s lands at E + 7. Held packets
                  below the new E are released in order, and every empty
                  position passed is counted as lost (``CNT_LOST``). If the new
                  E is held or seen, E then advances past it and every
                  following held or seen position, releasing each held packet,
                  as for d = 0. The packet is then handled by the rows above
                  against the new E.
behind E          Late if the number was never accepted and a duplicate if it
                  was. The history records which of the 16 numbers just below E
                  were accepted, and a number further behind is late. The packet
                  is dropped (``CNT_LATE`` or ``CNT_DUP``).
================= ==============================================================

An unsequenced packet (s = 0) is linked straight into its VC queues and leaves
the window as it is. The cells of one VC leave in sequence order because a held
packet enters the VC queues only at its release, and a release completes before
the next command of the stream is executed.

``pw_check`` is the only writer of the PW table, which has no write mask. The
entry of a packet in flight stays in a register of ``pw_check`` from SOP until
the packet's cells are placed and the entry is written back. A following packet
of the same PW, the timeout sweep and register writes all act on that copy, so no
update of the entry is lost.

Resync
------

A PW in resync takes its next sequenced packet as in order. Its held packets are
released in order without counting lost numbers, the history is cleared, E is set
to s, the packet is linked as for d = 0 and the resync state is cleared. The
resync state is set by a host write of 1 to bit 4 of PW word 0. It is also set by
a late packet that brings the PW's run of consecutive late packets to
``RESYNC_LATE`` or above (0 disables this), so a limit written below the current
run acts on the next late packet. That packet is dropped as late and clears the
run. The run restarts at every other sequenced packet of the PW that passes the
control word and enable checks. Every PW is in resync after reset. This covers
the first packet after a reset and a sender restart, which would otherwise be
dropped as late until the sender's numbers caught up.

Timeout sweep
-------------

A background sweep visits one PW every 16 core cycles, so a round of all 64 PWs
takes 1,024 core cycles (0.91 us). It runs only while ``SWEEP_LIMIT`` is not 0,
visits only PWs with a held or seen position, and skips a PW with a packet in
flight. Each visit is a command in the ``pw_check`` pipeline. The PW's age counts
the visits since its E last advanced. When a visit finds that age + 1 exceeds
``SWEEP_LIMIT``, the PW's window is flushed: E advances past every held or seen
position, each held packet is released in order, each held or seen position
passed is counted in ``CNT_TIMEOUT`` and each empty position passed is counted as
lost. The flush therefore comes between ``SWEEP_LIMIT`` and ``SWEEP_LIMIT`` + 1
rounds after E last advanced or, if later, after the PW came to have a held or
seen position, plus any visits skipped.

Cell cutting
------------

The payload after the control word is 4-byte aligned, so a two-way 32-bit aligner
in ``cell_cut`` builds 416-bit cells from it. Every whole cell is counted in
``CNT_CELL_IN``. A trailing fragment shorter than 52 bytes is dropped and counted
in ``CNT_FRAG``. Cells of a dropped packet never reach ``cell_cut``.

VC lookup
---------

The VC table (one 256x34 macro) is split into eight blocks of 32 entries, one per
port. Entry e = 32 x port + i holds a connection key {PW, VPI, VCI}, and the flop
table ``VC_MAP[e]`` holds the VC number of that key. ``PORT_VCS`` is 21, so VC
numbers 21 to 31 are never mapped. The host keeps each block
sorted in ascending key order with the empty entries (VCI = 0) last. A cell is
looked up in the block of its PW's port. The lookup finds the highest entry whose
key is less than or equal to the cell's key by bisection. It reads entry 16 and
then one entry for each of the steps 8, 4, 2 and 1, five reads in all. Entry 0 is
never a bisection probe, so when the search is still at entry 0 after the probe
of entry 2 it reads entry 0 as a sixth read. The cell is a hit when the entry
found holds the cell's key, which is known from the probe that set the final
position, and its queue number is then {port, ``VC_MAP[e]``}. A miss, or a hit
whose map value is at or above ``PORT_VCS``, is dropped and counted in
``CNT_VC_MISS``. A cell with VCI 0 always misses because an empty entry compares
above every key.

The first read of the next lookup is made in the final cycle of the previous
one, and a cell reaches ``cmd_valid`` 7 cycles after it arrives. A RELEASE or
HOLD_END waits in the command register behind a cell that is being looked up,
so the order of the stream is kept.

Host accesses to the VC table and writes to the VC map are made between two
lookups, in the cycle in which the next lookup would start, so a lookup sees one
state of the block. Under traffic a host access waits at most 7 cycles. A key is
committed whole by the write of its word 1. To insert a key at position p of a
block holding n keys, the host moves entries n - 1 down to p up by one place,
for each entry writing the map first and then the key, and finally writes the
new map value and key at p. To delete the key at p, it moves entries p + 1 up to
n - 1 down by one place, for each entry writing the key first and then the map,
and then writes an empty key to entry n - 1.

During these sequences one key can be present twice in adjacent entries, and the
higher of the two always carries the key's own VC, so every live key is found
with its correct VC after every single write. A deleted key misses from the first
write of the deletion.

Cell buffer and queues
----------------------

The buffer holds 512 cells. Cell address a[8] selects the group and a[7:0] the
row, and a cell is one row across its group's four 128-bit stripes (416 of 512
bits). The free list is a 512-bit flop vector with a find-first allocator. Each
group has its own 256x32 link memory, whose entry per cell holds the next cell
address, the queue number and a last flag. The 256 queues are singly linked
lists whose head, tail, count, limit and drop count sit in two 128x64 two-port
register files split by q[7].

================ =================================================================
Command          Action
================ =================================================================
LINK             Allocate a cell, write its row and link entry, and append it to
                 its queue. A cell is dropped when the buffer is full
                 (``CNT_BUF_FULL``), and otherwise when its queue count has
                 reached the limit (``CNT_QLIMIT`` and the queue's own drop
                 count, which wraps at 16 bits).
HOLD             Allocate a cell, write its row and link entry, and append it to
                 the chain of the held packet. Only a full buffer drops it.
HOLD_END         Close the chain and report its head and tail, or that it is
                 empty, to ``pw_check``.
RELEASE          Walk a held chain from its head and link each cell into its
                 queue, one cell every 2 cycles. The queue limit is checked here and a
                 cell over the limit is freed and counted. Later commands wait
                 until the walk ends.
================ =================================================================

``buf_mgr`` accepts at most one command every 2 cycles. Every cell linked into
a queue is counted in ``CNT_CELL_ENQ`` and produces an enqueue event
(``enq_valid[port]`` with ``enq_vc``) to its partition. A buffer row and a link
entry are always written before they are read, so the initialisation clears only
the queue state.

Dequeue and spine
-----------------

Each partition grants one cell at a time on ``deq_valid`` and ``deq_vc``. The top
registers the grant in the port's request register and keeps it in a 2-entry
request FIFO per port. ``deq_arb`` picks a port round robin whenever ``egress``
can take a new cell. ``buf_mgr`` reads the queue head, reads the cell's row and
its link entry, writes the queue state back and frees the cell. The row passes
the 2:1 group mux into one 416-bit register and leaves as seven 64-bit beats on
the spine, which runs east to west above the partitions and feeds one registered
``cb_*`` bus per port. Beat 6 carries bytes 48 to 51 in bits 63:32 and zeros in
bits 31:0. Every dequeued cell is counted in ``CNT_CELL_DEQ``. The top must serve
every grant, and a partition has at most two grants outstanding.

The dequeue loop is counted from the partition's grant flop to the first word of
the cell in the port FIFO. The requirement is at most 10 core cycles without
contention, and the loop takes nine. The cell's first beat reaches the ``cb_*``
register 6 edges after the grant flop is set.

===== =======================================================
Cycle Stage
===== =======================================================
1     Grant flop at the partition pin (``deq_valid``)
2     Request register at the top
3     Arbiter and queue-state read
4     Bank row read and link read
5     Group mux into the egress register
6     Spine register
7     ``cb_*`` register beside the partition
8     Partition input flop and header rewrite
9     FIFO write
===== =======================================================

Each partition measures this time for every grant and keeps the largest value
in ``DEQ_MAX``.

Model checking
--------------

The reorder window is checked in two Murphi models under ``model/murphi``, run
by ``make model``. ``reorder_messages.m`` follows the messages between
``pw_check`` and ``buf_mgr`` for one PW whose sender starts at 65,532, so the
numbers cross the wrap. It sends five one-cell packets, one of them after a jump
of nine numbers, and the network reorders them freely, copies one and loses one.
``buf_mgr`` has three cells and may drop any held cell, which covers a held
packet left with no cells, and the timeout may flush the window whenever no hold
answer is outstanding. ``reorder_pipeline.m`` fires one rule per core cycle over
the PW table with its one-cycle read, the entry register, the command stream,
the free list, the link memory and the release walk, with a packet, a sweep
visit or a host write arriving in any cycle. Both models check that every
accepted cell leaves once and in sequence order, that no buffer cell leaks and
that no state deadlocks. The message model also checks that every hold answer
finds its position waiting and that the history agrees with the numbers
accepted, and the pipeline model that every hold answer lands in the register
of its own PW and that a host write survives every later write back.

The models keep the positions in a ring that rotates with E, because 65,535
numbers do not divide into eight positions. The RTL shifts the positions down as
E advances, which gives the same order. To stay within five minutes the
pipeline model has two PWs, a window of 4 positions and sequence numbers 1 to 3
without the wrap. Both leave out resync by the host or after late packets, queue
limits, VC misses at release and the dequeue side, and the message model has a
single PW. Each counterexample found while the models were written is a case of
the ``reorder`` or ``workload`` run.

Partition
=========

Per-VC table
------------

The core side of ``pwe_port`` captures ``cb_*`` and ``enq_*`` in flops at the
pins and holds a per-VC table in flops. Each of the ``PORT_VCS`` (21) VCs has its outgoing
VPI/VCI, its CLP rule, the GCRA increment T and limit L, its TAT, its backlog
count and a count of cells sent. Backlog rises by one on each enqueue event and
falls by one at each grant. As a cell enters the FIFO its VPI and VCI are
replaced by the VC's outgoing values and CLP is set, cleared or kept by the rule.
PTI is kept.

Shaper
------

The shaper works on a calendar of line cell slots. The slot count is 16 bits
wide, kept on the pclk side and seen in core_clk through a Gray-coded crossing.
All slot values are compared modulo 2^16 as signed 16-bit differences.

A VC is eligible when

* its backlog is above 0,
* none of its cells is between grant and departure,
* T is not 0, and
* TAT - L is at or before the earliest slot in which a cell granted now can
  start. That slot is the current slot + 1 + the number of whole cells in the
  FIFO or granted and not yet departed.

Round robin picks one eligible VC per line slot at most, and only while the FIFO
has room for a whole cell, counting the cells granted and not yet written. This
limits a port to two outstanding grants. A backlogged VC that is its port's only
eligible VC leaves one cell every T slots, also for T = 1, while the port's
grants meet no contention in the top. The 21-way compare is pipelined over
several of the 48.6 core cycles of a line slot. A pick that finds the FIFO full is
held and granted in the cycle after an entry is freed. Later slot changes and
departures only move the earliest slot on, so the held VC stays eligible, and a
grant or a write of T or L drops the pick.

TAT advances at the cell's departure, which the core side sees through the FIFO
read pointer, as TAT = max(TAT, departure slot) + T. Waiting in the top therefore
never bunches a VC's cells on the line, and every cell leaves no earlier than
TAT - L for the TAT held before its departure. Every slot, a VC that cannot be
granted (backlog 0 or T = 0) and has no cell in flight gets TAT = current slot if
its TAT is behind it. Because a departure takes max(TAT, departure slot), this
never changes when a cell conforms, and it keeps an old TAT from looking like a
future one when the count wraps, every 2.83 ms.

T and L are 14 bits wide so that these compares stay inside the signed range. A
cell is granted only while TAT - L is at or before its earliest slot, and it
never departs earlier, so its departure leaves TAT at most T + L (32,766) slots
ahead of the count. A VC with cells waiting and T set is eligible while its TAT
is at most 32,764 - L slots behind the count. Its TAT falls behind the count only
while it waits for its grant, and round robin grants it before it grants any
other VC of its port twice. A VC paused at T = 0 with cells waiting follows the
count as an idle VC does, so its cells are eligible as soon as T is set, however
long the pause.

FIFO and crossings
------------------

The port FIFO holds two 416-bit cells in flops and crosses from core_clk to pclk
with Gray-coded pointers. The slot count crosses back as a Gray count, and the
start slot of each FIFO entry is read in core_clk only after the read pointer
that covers it has crossed. A flag that the pclk side is out of reset crosses to
core_clk as well. Until that flag is set, the core side makes no grant, writes no
FIFO word and holds the slot count at 0, and the TATs are cleared when it arrives. ``CELLS_SENT`` and
``VC_SENT`` count a cell when it starts on the line. The pclk side's counts of
user and idle cells are copied whole to core_clk under a handshake. How old a
read of them can be is given in the Hopea-PWE interface (Port windows).

When pclk stops, the two-cell FIFO fills and grants stop, so the backlog grows
in the top. Register access still works, ``PORT_STATUS`` stays 1 and
``SLOT_COUNT``, ``CELLS_SENT`` and ``IDLE_SENT`` freeze. Traffic resumes with no
loss when pclk starts again. The pclk flag is the output of the partition's pclk
reset synchroniser, so it falls at once when ``rst_n`` is asserted, even with
pclk stopped.

The pclk side sends a user cell word by word from its FIFO entry. The read
pointer moves when the cell starts, and the core side takes the cell's
departure from it. At word 8 (word 7 when the cell starts on the falling-edge
half) the line copies words 9 to 26 into an 18-word tail register, sends the
rest of the cell from it and frees the entry through a second Gray pointer, the
free pointer, which alone gives the FIFO room. The FIFO holds two cells, and
the tail register is part of the line's output stage and holds only words of a
freed entry.

The other entry holds only the next cell, so the refill of a freed entry must
reach the pclk side by the decision edge of the slot after next, 23 pclk cycles
(73.6 ns) after the free pointer moves, for either cell alignment. The worst
refill waits for the rest of the arbiter's current slot and then for the six
ports that round robin puts ahead of it. Each crossing counts its 889 ps path limit.

=================================== ===================== =========
Step                                Edges                 Time (ns)
=================================== ===================== =========
Free pointer to core_clk            path, 2 core_clk      2.7
Grant flop                          1 core_clk            0.9
Arbiter wait                        6 + 6 x 7 core_clk    42.7
Grant flop to the write pointer     14 core_clk           12.4
Write pointer to the slot decision  path, 3 pclk          10.5
Total                                                     69.2
=================================== ===================== =========

A lane therefore sends an idle cell only when its port has no cell to grant or
when the ports together ask for more than the top delivers.

Line format
-----------

A line cell is 54 octets sent as 27 16-bit words, the first octet of each word on
TXD[15:8].

====== ==========================================
Word   Content
====== ==========================================
0      H1 H2 (with TXSOC high)
1      H3 H4
2      HEC, UDF = 0x00
3-26   Payload bytes 0 to 47
====== ==========================================

HEC is the CRC-8 of the four header bytes (x^8 + x^2 + x + 1) XOR 0x55, as in
ITU-T I.432, computed on the pclk side after the FIFO. When no whole cell is in
the FIFO at the start of a slot an idle cell is sent (header 00 00 00 01, HEC
0x52, every payload byte 0x6A). TXPAR is odd parity over TXD[15:0], so it is 1
when TXD holds an even number of ones.

Lane
----

One word leaves on each pclk edge, the first on the rising-edge half and the
next on the falling-edge half. A cell slot of 27 words lasts 13.5 pclk cycles, so
successive cells start on alternate edges. TXC is high after the rising edge.

The kit has no 2:1 mux, so each of the 19 lines (TXD[15:0], TXSOC, TXPAR, TXC) is
a rising-edge flop (DFFHQNx1_ASAP7_75t_R) and a falling-edge flop
(DFFLQNx1_ASAP7_75t_R) into an XOR2xp5_ASAP7_75t_R. The three cells are
instantiated by name. At a rising edge the rising flop loads the new word XOR
the falling flop's value, and at a falling edge the falling flop loads the next
word XOR the rising flop's value, so the XOR output shows each word for one half
cycle. TXC is built the same way with a fixed pattern. The 38 flops, the 19 XORs
and the output buffers are fenced in one cluster above the lane pins on the
south edge, and the flops are to share one leaf clock net, so every edge of
every line passes the same clock-to-output and XOR arc. No clock is used as data
and no line glitches.

The lane flops are not reset. With pclk running, every line is low from the
second rising pclk edge after ``rst_n`` falls, and the last high phase of TXC
before that edge can last a whole cycle. After ``rst_n`` rises, TXC runs again
from the fourth rising pclk edge, and the first cell, an idle cell, starts with
TXSOC on the fifth. Until then the lines show the state of the lane flops.

Ports
=====

Top ``hopea_pwe``
-----------------

================================= ===== ======= ==================================
Port                              Dir   Width   Clock
================================= ===== ======= ==================================
``core_clk``                      in    1
``hclk``                          in    1
``pclk0`` to ``pclk7``            in    1 each
``rst_n``                         in    1       asynchronous, whole block
``ahb_hresetn``                   in    1       hclk side only, asynchronous
``pkt_valid``                     in    1       core_clk
``pkt_sop``, ``pkt_eop``          in    1       core_clk
``pkt_data``                      in    64      core_clk
``pkt_bcnt``                      in    4       core_clk
``pkt_pw``                        in    6       core_clk
``pkt_ready``                     out   1       core_clk
``ahb_hsel``                      in    1       hclk
``ahb_haddr``                     in    16      hclk
``ahb_htrans``                    in    2       hclk
``ahb_hwrite``                    in    1       hclk
``ahb_hsize``                     in    3       hclk
``ahb_hwdata``                    in    32      hclk
``ahb_hready``                    in    1       hclk
``ahb_hreadyout``                 out   1       hclk
``ahb_hresp``                     out   1       hclk
``ahb_hrdata``                    out   32      hclk
``txd0`` to ``txd7``              out   16 each pclkN, both edges
``txsoc0`` to ``txsoc7``          out   1 each  pclkN, both edges
``txpar0`` to ``txpar7``          out   1 each  pclkN, both edges
``txc0`` to ``txc7``              out   1 each  forwarded pclkN
``scan_en``, ``scan_mode``        in    1       static in func
``scan_in``                       in    18      shift clocks
``scan_out``                      out   18      shift clocks
================================= ===== ======= ==================================

Partition ``pwe_port``
----------------------

Every partition input is captured in a flop at the pin, and every output except
the lane comes from a flop.

================================= ===== ======= ==================================
Port                              Dir   Width   Clock
================================= ===== ======= ==================================
``core_clk``, ``pclk``            in    1
``rst_n``                         in    1       asynchronous, synchronised to pclk
                                                inside
``core_rst_n``                    in    1       core_clk, synchronous
``cb_valid``, ``cb_first``        in    1       core_clk
``cb_vc``                         in    5       core_clk
``cb_data``                       in    64      core_clk
``enq_valid``                     in    1       core_clk
``enq_vc``                        in    5       core_clk
``deq_valid``                     out   1       core_clk
``deq_vc``                        out   5       core_clk
``cfg_req``, ``cfg_write``        in    1       core_clk
``cfg_addr``                      in    10      core_clk
``cfg_wdata``                     in    32      core_clk
``cfg_ack``                       out   1       core_clk
``cfg_rdata``                     out   32      core_clk
``txd``                           out   16      pclk, both edges
``txsoc``, ``txpar``              out   1       pclk, both edges
``txc``                           out   1       forwarded pclk
``scan_en``, ``scan_mode``        in    1       static in func
``scan_in``                       in    2       [0] core_clk, [1] pclk
``scan_out``                      out   2       [0] core_clk, [1] pclk
================================= ===== ======= ==================================

Memories
========

============== ====================== ===== ================================ ===========
Memory         Macro                  Count Use                              Size (um)
============== ====================== ===== ================================ ===========
PW table       fakeram7_64x256        1     Reorder window and counters      33.3 x 46.8
VC table       fakeram7_256x34        1     Connection keys                  8.9 x 42.0
Cell buffer    fakeram_256x128        8     Two groups of four stripes       16.7 x 84.0
Links          fakeram7_256x32        2     One per group                    8.4 x 42.0
Queue state    fakeregfile_128x64     2     Two-port, split by q[7]          8.4 x 33.6
============== ====================== ===== ================================ ===========

Every read has one cycle of latency. The single-port macros do one access per
cycle and write whole words, except the queue-state register file, which has a
bit mask. A read of the register file at the address written in the same cycle
returns the old word. The kit's fakeram models OR written data into the old word,
which the real macro does not do, so the design never relies on that behaviour.
The kit gives one typical timing view per macro (218 ps clock to output, 50 ps
setup and hold), derated by 10%. Figures that rest on these views are estimates.

PW entry
--------

One 256-bit word per PW, written whole. The host sees it as eight 32-bit words
at ``0x1000 + 32 pw + 4 k``, word k holding bits 32 k + 31 to 32 k.

========== ======================================================================
Bits       Field
========== ======================================================================
0          enable
3:1        port
4          synced (the host reads its inverse as the resync state)
12:5       run of consecutive late packets
31:16      expected number E
45:32      state of positions E + 1 to E + 7, two bits each, E + 1 in bits 33:32
           (0 empty, 1 held, 2 seen, 3 packet in flight)
63:48      history, bit i set when E - 1 - i was accepted
79:64      age in sweep visits
95:80      late packets of the PW
111:96     duplicate packets of the PW
127:112    numbers lost on the PW
253:128    head and tail of positions E + 1 to E + 7, 18 bits each from bit 128
           (head in the lower 9 bits)
========== ======================================================================

The other bits are 0, and so are the head and tail of an empty position. The
head and tail of a seen position have no meaning and may hold any value. The
per-PW counts are 16 bits wide and wrap. The late run stops at 255. When E
advances, the state, heads and tails shift down by one position, the history
shifts up by one and the age returns to 0.

Cell buffer row
---------------

A cell is written to row a[7:0] of the four banks of group a[8]. Cell bits
415:0 are row bits 511:96, so stripe 0 holds bytes 0 to 15 and stripe 3 holds
bytes 48 to 51 in its upper 32 bits. Row bits 95:0 are written as 0.

VC table entry
--------------

============ =========
Bits         Field
============ =========
33:28        PW
27:16        VPI
15:0         VCI (0 = empty)
============ =========

Keys are ordered as 34-bit numbers in this layout, with an empty entry above
every key.

Link entry
----------

============ ==================================================
Bits         Field
============ ==================================================
31:18        0
17           last cell of a held chain
16:9         queue number {port, VC}
8:0          next cell address
============ ==================================================

Queue-state entry
-----------------

One 64-bit word per queue, at row q[6:0] of the register file selected by q[7].
Host and command writes use the bit mask, so each writes only its own fields.

============ ===============================
Bits         Field
============ ===============================
8:0          head
17:9         tail
27:18        count
37:28        limit
53:38        drop count (wraps)
63:54        0
============ ===============================

Clocks and modes
================

============ ============ ========= ===========================================
Clock        func         shift     Tree
============ ============ ========= ===========================================
core_clk     889 ps       10 ns     One tree over the top, the SRAMs and the
                                    partitions. Skew 100 ps over every
                                    register and clock-gate clock pin of
                                    both levels, insertion 595 ps to every
                                    register. Each SRAM clock pin 40 to
                                    60 ps ahead of the mean of the flops
                                    that drive it.
hclk         4 ns         10 ns     Small tree on the west side.
pclkN        3.2 ns       10 ns     One tree per partition, entering beside
                                    lane N. Skew 80 ps, insertion 595 ps.
txcN         from pclkN             Generated on the output port.
============ ============ ========= ===========================================

The clocks are asynchronous to each other. Setup uncertainty is 3% of the period
(26.67 ps on core_clk, 96 ps on pclk, 120 ps on hclk, 300 ps in shift) and hold
uncertainty is 10 ps, with 5% OCV. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF. The txc clocks carry 10 ps of uncertainty on both sides because the
lane window is a skew check between outputs of one pclk edge, where the source
jitter is common. In shift the lanes are timed as ordinary pclk outputs.

SRAM clock pins are to be taken off the core_clk tree after the tree is built,
40 to 60 ps ahead of the flops that drive them. This covers the macros' 55 ps
hold without hold buffers on every input. Each partition's core_clk pin is to be
reached earlier by the partition's measured internal insertion. No clock tree has
been built yet at either level, so the skew and insertion above are targets.

=========== ============= ===============
Mode        ``scan_en``   ``scan_mode``
=========== ============= ===============
func        0             0
shift       1             1
=========== ============= ===============

Clock domains meet only at the AHB request and acknowledge, the port FIFO with
its start slots, the slot count, the pclk flag, the line counters and the reset
synchronisers. The SDC bounds each crossing with ``set_max_delay
-ignore_clock_latency`` of one core_clk period and removes its hold check with
``set_false_path -hold``, and it declares no clock groups. The reset pins are
bounded at 1.6 ns in the same way. The core_clk and pclk crossings lie inside
the partition, so the top's mode files, which time the partitions through their
views, do not name them. A flat run of the top reads ``hopea_pwe.flat.sdc``
after either mode's file, which bounds them for every pclkN in the same way. The
lane outputs are checked against txc in the same edge with a multicycle of 0 for
setup and -1 for hold, and the paths from a pclk rising edge to a txc falling
edge and the reverse are false. These exceptions rest on three assertions of the
testbench's lane monitor, which are checked on every port once the pclk side is
out of reset.

==================================================== ====================
Exception                                            Assertion
==================================================== ====================
Multicycle of 0 (setup) and -1 (hold) to the lanes   ``lane_word_edge``
False from a rising pclk edge to a falling txc edge  ``lane_txc_rise``
False from a falling pclk edge to a rising txc edge  ``lane_txc_fall``
==================================================== ====================

``lane_txc_rise`` requires txc to be high after every rising pclk edge and
``lane_txc_fall`` requires it to be low after every falling one, so a word
meets the txc edge of the same sense as the pclk edge that launched it.
``lane_word_edge`` requires the first cell slot after the pclk side's reset to
start on the rising-edge half and every later slot on the other edge from the
one before, so each word leaves on the pclk edge that launches its own txc edge.
The monitor also checks the word, TXSOC and TXPAR at every edge. A failure
counts as a bench error in every RTL and gate-level run of the testbench.

Resets
======

Every domain has its own 2-flop reset synchroniser with asynchronous assertion
and synchronous release. ``scan_mode`` holds every synchronised reset inactive,
so with ``scan_mode`` at 1 and ``scan_en`` at 0 a pulse on ``rst_n`` leaves every
domain running. The pulse still clears the synchroniser flops, and
``scan_mode`` must therefore stay at 1 for two edges of every clock after
``rst_n`` rises. Only the synchronisers have asynchronous reset flops. Control state is reset
synchronously and data path registers are not reset.

=============== ================================================================
Reset           Effect
=============== ================================================================
``rst_n``       The whole block. The top's core_clk reset is registered once at
                the top and reaches each partition as ``core_rst_n``. Each
                partition synchronises ``rst_n`` to its own pclk. The hclk side
                uses ``rst_n`` AND ``ahb_hresetn``. After release
                ``table_init`` clears the PW table, the VC table, the VC map
                and the queue state, one row per cycle for 256 cycles. Counters read 0, ``FREE_CELLS`` reads 512, every
                queue limit is 0 and every PW is disabled and in resync.
``ahb_hresetn`` The hclk side of ``ahb_bridge`` only. Tables, counters and
                traffic are not affected. A transfer in flight when the reset
                starts gets an ERROR response. If its request has already
                reached core_clk, the access still completes there and the
                core side drops its answer.
=============== ================================================================

No port accepts a transfer while the logic behind it is in reset.
``pkt_ready`` is 0 during core reset and while ``table_init`` runs. The bridge
answers every access with an ERROR response while the core side is in reset or
initialising, which it learns from a synchronised core-ready flag. The hclk
side stays in reset for two hclk edges after the reset pins rise. A transfer
seen during the reset, from its first hclk edge on, is held in wait states and
run once the hclk side is out of reset. The core-ready flag is judged when the
transfer is seen, so a transfer seen while the core side is in reset or
initialising gets ERROR even if the initialisation ends before the hclk side
leaves reset. A held transfer also gets ERROR if the flag falls while it waits.

The minimum length of each reset follows from the longest chain it must clear.
A chain is cleared when its source flop has been reset in its own clock and the
2-flop synchroniser in the receiving clock has been flushed with the reset value.
Each edge count is converted at a whole period per edge, because the clocks have
no fixed phase.

================================== ====================== ==========
Chain                              Edges                  Time (ns)
================================== ====================== ==========
Core-ready flag to hclk            1 core_clk + 2 hclk    8.9
FIFO write pointer to pclk         4 core_clk + 2 pclk    10.0
AHB request to core_clk            1 hclk + 2 core_clk    5.8
FIFO read pointer, slot count and  1 pclk + 2 core_clk    5.0
pclk flag to core_clk
================================== ====================== ==========

The four core_clk edges of the write pointer cover the top's register of
``core_rst_n``, the partition's pin flop and the pointer flop, with one edge
spare. The release adds two more edges in every domain, which the figures do not
count. ``rst_n`` must therefore be low for at least 12 ns (three hclk periods). A pclk
that is not running during reset is covered by the pclk flag. The flag is the
output of the partition's pclk reset synchroniser, so it falls as soon as
``rst_n`` is asserted, even without pclk edges, and holds the core side idle
until the pclk side is out of reset.

``ahb_hresetn`` clears the hclk side of the bridge, while an access already in
core_clk runs to its end. The core side marks the access withdrawn when it sees
the request fall before the access has ended. It then drops the access's
acknowledge and takes the next request only after the access, so an acknowledge
answers only its own request, however long the access waits (the longest wait is
given in the Hopea-PWE interface, section AHB-Lite slave). An acknowledge raised
before the access is marked withdrawn must have fallen and crossed to hclk
before the hclk side raises a new request. The chain is the request's clearing
(1 hclk edge, 4 ns), its crossing (2 core_clk edges, 1.8 ns), the acknowledge's
clearing (2 core_clk edges, 1.8 ns) and its crossing (2 hclk edges, 8 ns),
15.6 ns in all. ``ahb_hresetn`` must therefore be low for at least 16 ns (four
hclk periods).

After ``rst_n`` is released, the core side leaves reset within 3 core cycles and
``table_init`` runs for 256 cycles. ``pkt_ready`` rises within 270 core cycles
(240 ns) of the release. The bridge answers normally once the core-ready flag has
crossed to hclk, two hclk cycles later, within 250 ns of the release.

Scan
====

Scan flops (SDFH for rising-edge flops, SDFL for falling-edge flops) replace the
flops after synthesis, and the chains are built per clock domain and stitched by
placement location. In the partition the flops behind one clock gate stand
together in the chain, so that a scan link rarely joins two branches of the
clock tree and needs no hold buffer. Clock gates (ICGx1) take ``scan_en`` as
test enable.

=================== ==================================================
``scan_in`` bit     Chain
=================== ==================================================
0                   top core_clk
1                   top hclk
2 + 2n              partition n core_clk, then top core_clk flops
3 + 2n              partition n pclk
=================== ==================================================

In the RTL the top's ``scan_out[1:0]`` and the partitions' ``scan_out`` are tied
to 0 and the flow stitches them. The top's ``scan_in`` bits 2 to 17 connect to
the partitions' ``scan_in``. Each partition's core_clk chain continues through
a segment of top core_clk flops that lie between the partition and the scan
pins on the west edge, and the segment's last flop drives ``scan_out[2 + 2n]``.
The segments are sized so that the nine core_clk chains are equally long
(5,277 to 5,280 flops in the second top build). The pclk chains run straight
from the partition to the top port.

Floorplan
=========

Both outlines are frozen. The partition's core is 1,194 sites by 423 rows
(64.476 x 114.21 um, 7,363.8 um2) inside a margin of 1.08 um, so its die is
66.636 x 116.37 um (7,754.4 um2, against the goal of 7,760 um2). At the 58%
limit the core holds 4,271 um2 of cells. The current RTL synthesises to 26,307
cells (3,511.7 um2, or 3,891.5 um2 once scan flops replace the flops), and with
placement repair, the clock tree and hold buffers the partition holds
4,226.3 um2 (57.4%) after the tree stage (run record "Partition in its frozen
outline").

The top's core is as wide as the partitions' row, eight outlines with 10 um
channels and 10 um at both ends, rounded up to whole sites (623.106 um), and 948
rows high (255.96 um), so its die is 625.266 x 258.12 um (161,394 um2, against
the goal of 161,400 um2). The top's utilisation is (top cells + SRAMs +
partition outlines) / top core. The eight outlines take 62,035 um2 and the 14
SRAMs 14,431 um2 of the 159,490 um2 core, which leaves 9,659 um2 for the top's
own cells at 54%.

The partitions stand along the south edge in port order at y = 8.64 um, in a
row centred in the core with 10 um channels between them. 8.64 um is a whole
number of rows and of M4 and M6 pitches, and the channel below the partitions
holds a few rows of cells. Lane N's pins and pclkN sit on the die's south edge
straight under the partition's own lane pins, on M5. The partition spreads its
20 lane pins (txd[15] to txd[8], txsoc, txc, pclk, txpar, txd[7] to txd[0]) at a
pitch of 19 M5 tracks, 0.912 um, so pclkN stands 0.912 um from txcN and from
txparN. pclkN counts as beside its lane when its pin centre lies at most
0.912 um from the centre of a pin of lane N. Lane N+1 starts east of the last
pin of lane N. Each lane line is the partition's output buffer, one top port
buffer (BUFx4f_ASAP7_75t_SL) in the bottom row straight under the partition pin,
and the wire to the pin. The buffers are fixed and, like the nets on both
sides, do-not-touch, so that every line keeps the same cell and nearly the same
wire.

The north band holds the eight banks in one row at the centre (R0, at
y = 144.336 um), group 0 from x = 185.808 to 277.968 um and group 1 from
x = 308.688 to 400.848 um, each bank with a 14 um pin channel on its west side.
West of the banks stand the links, the queue state and the VC table, and the PW
table is mirrored (MX) at (62.928, 181.560) so that its read data faces
``pw_check`` and the packet pins. The group mux, the egress register and
``deq_arb`` sit south of the banks, and the spine runs east to west along the
partitions' north edges, where their ``cb_*``, ``enq_*``, ``deq_*`` and
``cfg_*`` pins are. The packet pins are on the north edge on M5, from x = 11.1
to 166.3 um. The west edge carries M4 pins in the north band, with the scan pins
lowest, then the clocks and resets, then the AHB-Lite pins. All SRAM pins are on
their west edge on M4.

Partitions route M1 to M6 and carry supply straps up to M6. The top routes to M7
and carries supply on M8 and M9. Over each partition the top lays M7 supply
straps that join M8 to the partition's M6 straps, and its own M7 signals run
between them. Top wiring running east to west stays in the north band or the
south channel. Plain channels are no wider than 12 um.

As placed, the top's M7 straps stand at 5.4 um pitch in the north band and at
10.8 um over the partitions, and M8 and M9 straps are 1.6 um wide at 10.8 um
pitch. The vias use a cut pitch of 0.078 um from M6 to M7 and 0.114 um from M8
to M9. The static IR drop is judged by the sign-off at each level.

Budgets
=======

Ingress
  The stream's input delay is 578 ps and the setup uncertainty 27 ps, which
  leaves 889 - 578 - 27 = 284 ps from the pin to the first flop. The same holds
  from the ``pkt_ready`` flop to its pin. These flops sit at the pins within
  30 ps of the mean clock arrival, and ``pkt_ready`` depends on the skid FIFO
  alone.

SRAM reads
  The derated clock to output is 240 ps. With 27 ps of uncertainty and 45 ps of
  setup and local skew at the capturing flop, 889 - 240 - 27 - 45 = 577 ps are
  left after the macro's output, about 12 to 14 simple gate levels.

Partition pins
  Every partition pin has a flop right behind it. The partition is constrained
  with 700 ps outside each core_clk pin, which leaves 889 - 700 - 27 = 162 ps
  between the pin and its flop. The top's long wires get the 700 ps, with a
  spine stage where that is not enough. The answer of each partition's
  register bus passes two flops on its way to ``cfg_bus``, one beside the
  partition and one that can be placed in the channel, because a single cycle
  missed setup by 71.4 ps at SS in the third top build (run records "Third top
  build" and "Configuration read stage"). In the first placement of both levels
  the partition missed this budget by 16.7 ps on ``deq_vc[1]`` (a flop, an
  inverter and the port buffer), so the split is to be moved to 650 ps outside.

Lane
  Every line must switch within 70 ps of its TXC edge at the pins, on both edges,
  at SS and FF. With 10 ps of uncertainty on txc, 60 ps are left on each side for
  the difference in clock arrival within the cluster, flop and XOR arcs, and the
  output buffers and wires. The window is judged at the top through the
  partition's timing model and once flat from extracted parasitics.

IR drop
  The 2.5% limit per rail is shared as 0.75% inside a partition and 1.75% at the
  top, because a partition's drop adds to that of the top grid feeding it. The
  SRAMs are taken at 4 mW per 256x128 bank and 2 mW per other macro, 44 mW in all.

Cells
  The plan is 25,000 cells per partition and 42,000 at the top, about 242,000 in
  all. The first estimate put the top at 18,000, but the top synthesised to
  34,822 cells before the configuration read stage and the one-bit split of its
  copied registers, and to 41,875 with them (run records "First placement of both
  levels" and "Fifth top build"). ``PORT_VCS`` sets the partition's size at about
  785 cells per shaped VC, and at 21 the partition synthesises to 24,742 cells
  (run record "Fourth routed pwe_port"). Hold buffers on the 1,784 SRAM inputs are
  counted at the top. At most 25% of cells are SLVT.

  The units' sizes below come from a synthesis that keeps the hierarchy and maps
  each module on its own (``make unit-cells``, scripts ``unit_cells.tcl`` and
  ``unit_cells.py``, at the commit that added them). Its totals differ from the
  flat synthesis of the flow, which optimises across unit boundaries, by
  +8.9% in the partition and -1.4% at the top.

  ============== ======
  Partition unit Cells
  ============== ======
  u_shaper       9,506
  u_regs         8,826
  u_line         4,468
  u_fifo_write   3,512
  u_lane         249
  synchronisers  73
  own logic      309
  total          26,943
  ============== ======

  ============== ======
  Top unit       Cells
  ============== ======
  u_pw_check     12,583
  u_vc_lookup    8,243
  u_buf_mgr      6,941
  u_cell_cut     4,051
  u_egress       3,562
  u_ingress      2,107
  u_cfg_bus      1,354
  u_deq_arb      809
  u_ahb_bridge   411
  u_init         46
  synchronisers  10
  own logic      1,187
  total          41,304
  ============== ======

Utilisation
  58% in the partitions and 54% at the top.

Status
======

Both levels have been routed at full size and signed off on the RTL of commit
4bf748c (run records "Fourth routed pwe_port" and "Ninth top build").
The RTL has changed since (the dequeue loop, the GCRA range, SLOT_COUNT and the
AHB bridge's resets), and the layouts of the current RTL are listed in the
README with their state. Figures in this document that come from a run name it,
and every figure that depends on an SRAM path rests on the kit's typical-only
macro views and is an estimate.

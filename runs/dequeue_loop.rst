Dequeue loop under contention
=============================

The ``outrate`` run of the testbench queues cells for every port while the
pclks are stopped, starts the pclks and counts the user and idle cells on the
lanes over 46 line slots in which every port still holds more than 12 cells.
Each lane's share of the window is counted in whole slots of its own pclk. On
the RTL of 617bf51 the run failed (Verilator, seed 1, the testbench of a982ec1
built against the RTL of 617bf51)::

    eight ports aligned: 287 user cells in 46 line slots (2235.3 core cycles), 7.71 core cycles per cell over the lanes' slots
    eight ports spread: 302 user cells in 46 line slots (2235.3 core cycles), 7.38 core cycles per cell over the lanes' slots
    BENCH FAIL at 20197835: 7.71 core cycles per cell out with every port backlogged, at most 7.0 allowed
    six ports aligned: 53 idle cells in 384 slots (3144.5 core cycles), 9.50 core cycles per user cell

Each port FIFO holds two cells, and an entry was freed only as its cell's last
word left. Its refill then had one line slot (43.2 ns) to be granted, wait in
the arbiter, be written and cross to pclk, and without any wait the loop took
about 38 ns of it, most of it in the shaper's settle and pass after the slot
change. With several ports aligned every entry is freed on the same edge, and a
refill that waits behind two or three other ports misses its slot. The lane
sends an idle cell, frees no entry at the next slot, and the arbiter then finds
no request for part of that slot.

Change
------

- The line copies words 9 to 26 of a user cell into an 18-word tail register at
  word 8 (word 7 in the falling-edge alignment), sends the rest of the cell from
  it and frees the entry there, 9 pclk cycles (28.8 ns) before the cell ends.
  The read pointer, which gives the departures, still moves when the cell
  starts.
- The shaper keeps a pick that finds the FIFO full and grants it in the cycle
  after an entry is freed. Slot changes and departures only move the earliest
  slot on, so the held VC stays eligible. A grant or a write of T or L drops it.

The specification derives the loop (section FIFO and crossings): 69.2 ns with
the arbiter's longest wait against the 73.6 ns from the free to the decision
edge of the slot after next. An event model of the loop's timings, written
outside the repository, had shown that a 12-word tail freed at word 14 clears
six aligned ports but leaves seven aligned ports short of one cell every 7 core
cycles, and the review of the change (design review, R23 to R29) asked for the
18-word tail.

The 288 tail flops filled the partition's pclk register band to 96%, and
detailed placement stopped (``DPL-0016 cannot place instance
u_line.tail[103]``). The band grows from 18 to 30 rows.

Results
-------

The same run on the RTL of a982ec1:

===================== ================ ================
case                  617bf51          a982ec1
===================== ================ ================
eight ports aligned   7.71 cycles/cell 6.98 cycles/cell
eight ports spread    7.38 cycles/cell 6.90 cycles/cell
six ports aligned     53 idle cells    0 idle cells
two ports aligned     0 idle cells     0 idle cells
===================== ================ ================

``FIGURE core_cycles_per_cell_out`` is the worse of the two eight-port cases,
6.98. With eight ports aligned every lane sends about one idle cell in seven
slots, 1.05 idle cells per slot over the eight lanes, which is the top's limit
of one cell every 7 core cycles (8 - 48.6 / 7 = 1.06). The figure therefore
sits at the top's rate, and the 46-slot window leaves it within about 1% of
7.0 either way (6.90 spread), since a port's FIFO can hold a different number
of cells at the two ends of the window. A plain time window over the same
cells reads 7.05 and 6.88, because it also cuts each lane's slots at its own
phase.

Not run: seven backlogged ports, and six backlogged ports beside light traffic
on the other two, which the loop's derivation covers but no run measures.

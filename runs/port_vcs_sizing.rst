Partition size and PORT_VCS
===========================

The partition was first synthesised at the planned 32 VCs per port, with the
flow's own synthesis script (no adder map, LVT, RVT and SLVT, the platform's
dont-use list, clock gates inserted by Yosys). It came to 33,544 cells, a third
over the 25,000 planned for ``pwe_port``. A second synthesis at 16 VCs gave
20,958 cells, so each shaped VC costs about 785 cells (its row of the per-VC
table, its share of the eligibility compare and of the register read mux).

The count nearest 25,000 falls at 21 VCs, and a synthesis at 21 confirmed it.

========== ============ ==================================
PORT_VCS   cells        run
========== ============ ==================================
32         33,544       ``make LEVEL=pwe_port synth``
16         20,958       same script, package at 16
21         24,785       same script, package at 21
========== ============ ==================================

``PORT_VCS`` is therefore 21 in the package. The VC table keeps 32 entries per
port block, and VC numbers 21 to 31 are never mapped. The reference model reads
the value from the package, and the vectors were generated again for it. The
throughput figures do not depend on it.

The counts include 126 to 185 clock gates and exclude tap cells. They were taken
before scan insertion, placement repair and the clock tree, which add cells.

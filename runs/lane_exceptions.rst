Lane exceptions and their assertions
====================================

Each lane line is a rising-edge flop and a falling-edge flop into an XOR2, and
txc is built the same way with 1 as its high pattern and 0 as its low one. At a
rising pclk edge only the rising flops change, so every line takes the first
word of the pair and txc goes high. At a falling edge only the falling flops
change, so the lines take the second word and txc goes low. The func SDC of
both levels times the lines against txc with four exception lines, and the
sign-off's exceptions check notes two of them as unproved (runs: third routed
pwe_port)::

    note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
    or false paths inside one clock, at constraints/pwe_port.func.sdc:64, constraints/pwe_port.func.sdc:65

Claims
------

The multicycle of 0 for setup and -1 for hold states that each word is judged
against the txc edge that the same pclk edge launches. This holds only if every
word leaves on the edge that the lane format gives it. The first slot after
the pclk side's reset starts on the rising-edge half, because ``port_line``
leaves reset at word 0 and places it in the high word. A slot of 27 words then
moves the next start to the other edge. The two false paths state that a word
launched by a rising pclk edge never meets a falling txc edge, and the reverse.
This holds because txc rises only with the rising pclk edge and falls only with
the falling one.

The monitor before this change checked txc against pclk without a name, and
nothing in the bench tied a word to its edge. A lane that sends every word half
a period late keeps the cells, HEC, TXPAR and the TXSOC spacing intact, and it
passed all eight runs of that monitor.

Assertions
----------

Three named immediate assertions were added to the testbench's lane monitor.
They count as lane errors like the monitor's other checks, and they are judged
from 16 pclk edges after the bench starts judging a lane. The slot phase is kept
through every edge, and txc low over a falling half and the rising half after it
marks the pclk side's reset.

==================== ============================== ==================================== ====================================
assertion            judged at                      requires                             exception
==================== ============================== ==================================== ====================================
``lane_word_edge``   every TXSOC                    the slot starts on the edge that its multicycle of 0 and -1 to the lane
                                                    count from the reset gives it
``lane_txc_rise``    every falling pclk edge        txc high over the rising-edge half   false from rising pclk to falling txc
``lane_txc_fall``    every rising pclk edge         txc low over the falling-edge half   false from falling pclk to rising txc
==================== ============================== ==================================== ====================================

The assertion names are given in a comment above the exception lines of both
func SDC files and in the specification (Hopea-PWE specification, clocks and
modes). The sign-off configuration has no key that names an assertion for an
exception, so no entry was added there, and the exceptions check still notes
the two multicycle lines, now lines 65 and 66 of the partition SDC::

    signoff run signoff/pwe_port.toml --early build/flow/pwe_port/6_final.odb -j 4 --out /var/cache/hopea/lane/port_early
    PASS  exceptions   3 of 3 items passed, 58 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
            or false paths inside one clock, at constraints/pwe_port.func.sdc:65, constraints/pwe_port.func.sdc:66
    PASS  constrained  19 of 19 items passed, 58 s
    PASS  sdc          21 of 21 items passed, 58 s

The top's early run on its final database notes lines 82 and 83 of its SDC in
the same way and passes exceptions, constrained and sdc.

Bad lanes
---------

``checks/lane_bench`` builds the top testbench under Verilator with the lane
module taken from another file, runs one bench run (workload unless told) and
passes only on BENCH PASS. Two wrong lanes stand in ``checks/lane_cases``:
``late_word.sv`` sends the low word of the previous pair after the rising edge
and the high word after the falling edge, and ``swapped_txc.sv`` gives txc the
low pattern after the rising edge. ``checks/selftest.sh`` expects both to fail.
It was run whole with its scratch folder moved (``SELFTEST_WORK``), and took 2.5
minutes, most of it in the two Verilator builds::

    selftest: lane_word_edge fails as expected: BENCH FAIL lane 2 at 72827: lane_word_edge: slot starts after a rising pclk edge, expected the falling one
    selftest: lane_txc_rise fails as expected: BENCH FAIL lane 2 at 72827: lane_txc_rise: txc is 0 after a rising pclk edge
    selftest: lane_txc_fall fails as expected: BENCH FAIL lane 6 at 73020: lane_txc_fall: txc is 1 after a falling pclk edge
    selftest: PASS

The late-word lane fails each of the eight runs with 30 lane_word_edge errors
and no other lane error. With the monitor before this change it gave BENCH PASS
in all eight.

=========================================== =========================== ===========================
run                                         monitor before              monitor with assertions
=========================================== =========================== ===========================
late-word lane, all eight runs              BENCH PASS                  BENCH FAIL (lane_word_edge)
swapped-txc lane, workload                  BENCH FAIL (unnamed check)  BENCH FAIL (lane_txc_rise,
                                                                        lane_txc_fall)
RTL lane, all eight runs                    BENCH PASS                  BENCH PASS
=========================================== =========================== ===========================

Sign-off
--------

Both commands ran at 7c67b49 with the assertions in::

    signoff run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants,goals -j 4 --out /var/cache/hopea/lane/port2
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        12 of 12 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 315 s
    ERROR goals        0 of 1 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    SIGNOFF FAIL pwe_port (not signed off): 5 passed; failed: goals; ...

    signoff run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench -j 4 --out /var/cache/hopea/lane/top2
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  bench        20 of 20 items passed, 91 s
    SIGNOFF PARTIAL hopea_pwe (not signed off): 3 passed; ...

The goal on die_area_um2 comes from the locked limits, and only a layout check
measures that figure, so goals cannot pass in a run limited to the function
checks.

The partition's gate-level runs pass with the assertions, on the synthesised
and final netlists then in ``build/flow/pwe_port``, each run from three random
starts and from all ones::

    signoff run signoff/pwe_port.toml --only gatesim -j 4 --out /var/cache/hopea/lane/port_gatesim
    PASS  gatesim      16 of 16 items passed, 344 s

Not checked
-----------

The top's gate-level runs were not made. In RTL and in the zero-delay netlist
runs every flop switches in the time step of its clock edge, so the assertions
judge which edge launches a word and not when within the half it switches. That
is left to the timing checks and the lane report.

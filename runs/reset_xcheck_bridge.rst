Four-state reset run and the AHB bridge
=======================================

``checks/reset_xcheck`` was run on the synthesized netlists of both levels of
the frozen RTL (commit 3fec31d, the netlists of the second routed partition and
of the top's clock trunk run) and took 3 minutes::

    reset_xcheck: ahb_hreadyout unknown at 100.0 ns (x)
    reset_xcheck: ahb_hresp unknown at 100.0 ns (x)
    reset_xcheck: txpar0 unknown at 475.2 ns (x)
    reset_xcheck: txd0 unknown at 475.2 ns (xxxxxxxxxxxxxxxx)
    ...
    reset_xcheck: FAIL: 18 of 35 control outputs unknown after reset

Cause
-----

The state machine of ``ahb_bridge`` and its two outputs have no reset, only
``request`` has one. In RTL the ``default`` arm of the state case turns an
unknown state into IDLE at the first hclk edge, and Verilator starts every
register at a known value, so the RTL benches never showed it. In the netlist
the state flops stay unknown for the whole run. When table initialisation ends,
the core-ready flag reaches hclk and the unknown state raises an unknown
``request``, which travels through the configuration bus into each port's GCRA
words, the grants, the dequeue and the lane flops:

=========== ======================================
time (ns)   first unknown
=========== ======================================
438.0       ``request``
441.8       ``cfg_bus.prt_req[0]``
444.4       port 0 GCRA and VC_OUT words
451.5       ``deq_arb`` and ``buf_mgr``
456.0       port 0 ``cb_valid_q``
475.2       port 0 lane flops, ``txd0`` and ``txpar0``
=========== ======================================

The interface specifies that hreadyout is high from the third hclk edge of a
reset, so the check's window is right and the RTL is wrong.

Fix
---

An idle bus during reset (HREADY high and no transfer taken) now clears the
state to IDLE with hreadyout high and hresp low. A transfer taken late in the
reset is still held until the reset ends, as the specification requires. The
netlists synthesized from the changed RTL with ``flow/synth.tcl`` pass the check:

=============================== ============ ===================================
netlists                        check        unknown port 0 shaper flops at 1.2 us
=============================== ============ ===================================
frozen RTL                      FAIL 18/35   1,870
with the bridge fix             PASS         407
bridge fix, arrays word by word PASS         not counted
=============================== ============ ===================================

The last row is the synthesis script of this commit, which maps arrays to flops
word by word ahead of the memory pass (runs: rtl check and register names). It
gives 24,742 partition cells and 39,785 top cells at synthesis, against 24,697
and 37,022 before.

All eight bench runs pass on the changed RTL under Verilator with the same
figures (6.86, 13.50, 9). The layouts of both levels predate the fix, so it
enters with the next build.

A second unknown is masked in this run. Yosys packs the shaper's ``backlog``
array into memory rows, and 130 of the 210 backlog flops of each port get a
next state that depends on their own output, so they stay unknown in a
four-state run. No VC is eligible after reset (every T is 0), so nothing reads
them here, but a netlist run that sets T would see unknown grants. Whether
mapping the arrays word by word also gives these flops their reset has not been
checked yet.

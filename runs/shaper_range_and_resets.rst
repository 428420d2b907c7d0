GCRA range, SLOT_COUNT after reset and bridge resets
====================================================

Three defects after freeze, each found by simulation through the top's ports
and each with a testbench test that failed before its change and passes after
it. The bench runs are the sign-off command's (``signoff run ... --only
lock,design,bench``) on both levels.

GCRA range
----------

The shaper compares slots as signed 16-bit differences, so a TAT more than
32,767 slots ahead read as behind, and TAT - L more than 32,767 slots back read
as ahead. A VC with T = 40,000 sent three cells in three slots, and one with
L = 40,000 held its cells for about 1.1 ms. ``VC_GCRA`` now holds T and L in
14 bits (13:0 and 29:16). A cell is granted only while TAT - L is at or before
its earliest slot, so TAT stays at most T + L = 32,766 slots ahead of the
count, inside the compares (edf1bf5). The reference model masks the fields in
the same way, and ``gen_cases.py`` changed only the ``ahb`` case's read-backs.

The ``ahb`` run's new test ``gcra_range`` on the RTL before the change::

    VC_GCRA after a wide write: read 9004 = 00009c40, expected 00001c40
    port 1 VC 0 sent 95 cells at T = 7232 within 100 slots, expected 94
    port 1 VC 1 sent 0 cells at T = 1 and L = 7232, expected 3
    port 1 VC 2 TAT -1 slots ahead after two cells at T = L = 16383

After it the run passes at both levels.

SLOT_COUNT after reset
----------------------

``slot_now`` was decoded from the pclk side's Gray count with neither held
while the pclk side was in reset, so ``SLOT_COUNT`` of a port whose pclk had
not run since ``rst_n`` read an old or random value. It now reads 0 while the
pclk flag is low (7011184). The ``resets`` run keeps pclk7 stopped until after
the first initialisation and reads ``STATUS``, ``PORT_STATUS``, ``CELLS_SENT``,
``IDLE_SENT``, ``SLOT_COUNT`` and every ``VC_SENT`` of port 7, and again for a
port stopped before ``rst_n``. Before the change::

    SLOT_COUNT with the pclk side in reset: read 8810 = 00000105, expected 00000000

The power-up case shows only with random initial values, which the sign-off's
Verilator runs do not use: by hand with ``+verilator+rand+reset+2`` and seeds
1 to 3 the old RTL read 0x98b6, 0xacfc and 0x8ffa, and the new RTL 0. The
reads were also seen to fail with the pclk flag removed from the ``CELLS_SENT``
copy and from the departure reset, one at a time, in scratch copies of the RTL.

Bridge resets
-------------

A transfer sampled on the first hclk edge of a reset was answered OKAY and
never made, and after an ``ahb_hresetn`` of 32 ns during a PW table read that
waited behind a release walk, the next read took the old access's answer. The
bridge now holds a transfer seen from the first edge of a reset like one seen
later in it, and its core side drops the acknowledge of a request that fell
before its access ended and takes the next request only after that access
(9edc27f). The minimum ``ahb_hresetn`` then no longer depends on the longest
access and is 16 ns (789c384, specification, Resets).

The ``resets`` run's new tests (``reset_start_transfers``,
``hresetn_cuts_long_access``) failed with seven errors on the bridge before the
change, among them::

    first-edge write not made (VC_MAP 83 keeps 0x1F)
    ID read after the cut PW read gets the PW's word 0 (0x00000017)

and pass after it.

Function checks
---------------

At 0165423 the sign-off command's function checks (lock, design, bench,
coverage, mutants) pass on both levels: the partition's mutants leave
survivors 17 (a high bit of ``idle_sent``) and 27 (the reset value of the
free-running ``cycle`` count), and the top's 11, 22 and 106, the same kinds as
before (Mutation survivors).

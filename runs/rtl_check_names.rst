RTL check and register names
============================

The rtl check of the second routed partition (runs: second routed pwe_port)
reported::

    fail registers: 494 of 4766 registers' next states differ from the RTL: u_regs.group_word[0][16], ...
    note: 264 registers of the RTL have no partner: u_shaper.backlog[20][8], ...

The same figures came from the first routed partition, whose RTL was older, so
a stale layout was not the cause. Equiv (final netlist against synthesis) and
the gate-level benches pass on the same netlist.

Cause
-----

The check pairs registers by name, and synthesis gives some registers names
that belong to other RTL registers. read_slang turns the loop-written unpacked
arrays of ``port_shaper`` into memories, and the memory pass of ``synth``
packs several words into one row, whose flops carry the row's name::

    Mapping memory \u_shaper.backlog ... created 4 $dff cells ... of width 80

The flop ``u_shaper.backlog[1][59]`` therefore holds bit 9 of
``backlog[13]``, not a bit of ``backlog[1]``. The same holds for
``lane_tat``, ``lane_limit`` and everything that reads them
(``lane_ready``, ``lane_idle``, the backlog field ``group_word[*][25:16]``).
The memory pass also moves the address register of two read ports
(``u_regs.read_group``, ``u_fifo_write.stamp_pop``), and ``opt_merge`` merges
five register pairs with equal inputs (``dep_vc_read`` into
``sent_vc_read``, and the top bits of three Gray counts into their binary
counts).

The check's own RTL reading, stopped before gate mapping, was compared with the
generic netlist of ``flow/synth.tcl`` by ``equiv_make``, ``equiv_simple
-undef`` and ``equiv_induct -undef``, with each register paired by what it
holds:

=================================== ==========
comparison                          result
=================================== ==========
pairing by name, as the check does  82 points fail, exactly the groups above
pairing by content                  6,285 of 6,285 proved equal
=================================== ==========

A simulation of one enqueue on VC 8 shows the naming: the RTL holds
``backlog[8] = 1``, and the netlist flops named ``backlog[1][9:0]`` read 1.
Out-of-range indices (``tat[depart_vc]`` with 21 entries and a 5-bit index,
``group_word[3]``) read X in the RTL, which the check lets match either value,
and the design never produces them, because grants go only to VCs below
``PORT_VCS``.

Fix
---

No RTL change is needed. Mapping the arrays to flops word by word ahead of
``synth`` (``proc``, ``flatten``, ``memory_collect``, ``memory_map``) keeps
every RTL name, and the same comparison then proves every point without
renaming, with only the five merged pairs under other names. ``flow/synth.tcl``
now does this. The layouts of both levels predate the change, and the sign-off
command has not run on it.

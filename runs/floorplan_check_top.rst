Floorplan check of the top and flat crossings
=============================================

The floorplan check had run only on the placed partition, which has no blocks,
so it judged no orientation or keep-out, and nothing held the top's settings or
its lanes and pclk pins. The top's mode constraints bound only the core_clk and
hclk crossings, and the flat timing scripts added the core_clk and pclkN bounds
in lines of their own, which the hand-off did not carry. Both checks were
changed at 3cf86de and 2f851cb, and the runs below were made on the current RTL
with those scripts.

Trial placement of the top
--------------------------

No layout of the current RTL existed. The partition was built through
placement (``make LEVEL=pwe_port THREADS=2 place``), and an abstract LEF and an
SS timing view were written from its ``5_place.odb`` with ``write_abstract_lef``
and ``write_timing_model``, without routing or extraction. The top then ran
through the flow's own floorplan, grid, scan and placement stages on that
abstract, in a folder of its own, at 3 threads. The outline,
the pins and the blocks come from the same scripts as in a full build, but the
layout is not one of record and its timing is not reported here.

The check as it stood failed one chain end on the top::

    pass 22 macros checked for orientation and keep-out
    FAIL chain 1 ends on the synchroniser stage u_ahb_bridge.ahb_hrdata\[17\]$_DFFE_PP_

``ahb_hrdata`` is loaded in hclk from the core_clk read data, which is held
stable from before the acknowledge. Its clock is gated, so its D comes straight
from a core_clk flop, and the rule took every flop with a D from another clock
for a synchroniser's first stage. The rule now also asks for a second stage fed
by the flop's output, as the scan stage finds its synchroniser pairs, and the
self-test keeps one case of each kind. With the new items the check reads::

    pass 370 pins planned, each on one edge and as the rules place them
    pass signals to M7 and supply to M9 as the rules give
    pass utilisation 52.8% (target 52%, ceiling 54.0%)
    pass 8 lanes in port order from west to east, each pclk at most 0.912 um from its lane (limit 0.912 um)
    pass pins and supply wires within M7 and M9, partitions within M6
    pass 22 macros fixed in planned orientations, each with its keep-out of 2.0 um clear
    check_floorplan: all checks pass

==================================== ============================ ============================
item on the top's trial placement    before                       after
==================================== ============================ ============================
pin sides against the rules          not judged                   370 ports, pass
lane order, pclk beside its lane     not judged                   pass, 0.912 um at most
partition layers                     not judged                   within M6
blocks and keep-outs                 22 blocks, no count or halo  8 + 14 as planned, 2 um halos
chain 1 (hclk) end                   FAIL on ``ahb_hrdata[17]``   pass
settings on ``1_synth.v``            not judged                   pass
==================================== ============================ ============================

The partition's placed database passes every item before and after.

Crossings in a flat run
-----------------------

The synthesised netlists of both levels were read flat in OpenSTA with ideal
clocks and the top's func and shift SDC, and the worst path of every path group
from each clock to the clocks of the other domains was reported. With the mode
file alone, the crossings from core_clk to pclk0 to pclk7 and back were
single-cycle paths with hold checks::

    before func max from core_clk to pclk0: bounded=0 u_port0/u_fifo_write.g_entry[0].g_beat[0].stored[57]$_DFF_P_/QN -> u_port0/u_line.low_word[17]$_SDFF_PN0_/D
    before func min from core_clk to pclk0: bounded=0 u_port0/u_fifo_write.write_gray[0]$_SDFF_PP0_/QN -> u_port0/u_line.u_write_sync.meta[0]$_DFF_P_/D
    before func min from pclk3 to core_clk: bounded=0 u_port3/u_line.slot_count[15]$_SDFF_PN0_/QN -> u_port3/u_slot_sync.meta[15]$_DFF_P_/D

After ``hopea_pwe.flat.sdc`` every remaining path between domains is a max-delay
path and none has a hold check, in both modes. The flat check's crossing
section, run alone in a session on the same netlists and constraints, reads::

    flat_timing: func ss: 18 clocks in 10 domains, crossings from 10 domains bounded by a max delay

The early sign-off of the top on its synthesised netlist (``-D
partition=ports``) passes its exceptions, constrained and sdc checks, since the
mode files are unchanged.

Not run
-------

The top was not built on a routed partition, so the check has not judged a
placement of the flow's own, and the flat check has not run on a layout with
the delivered flat file. Neither check was run on the ninth build.

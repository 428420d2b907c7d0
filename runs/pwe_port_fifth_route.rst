Fifth routed pwe_port
=====================

The partition of the current RTL (the dequeue loop's tail register and held
pick, 14-bit ``VC_GCRA`` fields, ``SLOT_COUNT`` held while the pclk side is in
reset) was built from an empty build folder with the scripts of 80c0290:
``make LEVEL=pwe_port THREADS=8 gds views report``, synthesis at 16:59 and the
rest from 17:06 to 20:17. Report
lines are in ``pwe_port_fifth_route_excerpts.txt``.

A first start with the same RTL stopped in detailed placement::

    [ERROR DPL-0016] cannot place instance u_line.tail\[103\]$_DFF_P_.

The floorplan keeps every pclk register in a band of 18 rows beside the lane,
and the tail register's 288 flops filled it to 96% (195.7 of 204.1 um2). The
band now has 30 rows (80c0290), and the second start placed every cell.

==================== ============== ========== =================================
stage                time           setup      hold
==================== ============== ========== =================================
synthesis            26,307 cells
clock tree           2 min          +17.0 ps   +10.0 ps, 1,938 hold buffers
global route         7 min          +17.4 ps   +10.0 ps, 157 hold buffers,
                                               no overflow after 9 extra passes
detailed route       2 h 34 min     +20.4 ps   +7.1 ps at FF (extracted);
                                               markers 14,274, 3,064, 2,422,
                                               89, 10, 0
ECO                  2 min, no repair needed
final, GDS, views    24 min
final report, func                  +20.4 SS   +16.6 SS, +7.1 FF
                                    +39.1 FF
final report, shift                 +657.5 SS  +21.0 SS, +8.6 FF
==================== ============== ========== =================================

The detailed route ran beside the testbench and function runs of the other
work (load 9 to 12 on 15 cores), and its first two passes took 25 and 42
minutes. Core_clk at the tree stage: 204.3 ps insertion and 48.1 ps skew at
SS; pclk 146.1 ps and 21.6 ps. Level figures on ``6_final.odb``: utilisation
56.2% against 58%, SLVT 12.1% (3,658 of 30,162 cells).

.. image:: images/pwe_port_route5.png

.. image:: images/pwe_port_route5_clock.png

Sign-off
--------

``signoff run signoff/pwe_port.toml -j 12 --record`` at e78b9ff, from 20:18 to
20:35: SIGNOFF FAIL, 24 checks passed. Its failing lines::

    FAIL  structure    5 of 6 items passed, 43 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[30], cfg_wdata[31]
    FAIL  crossings    10 of 11 items passed, 103 s
            fail unlisted/func: 576 crossings with no [[crossing]] entry: u_fifo_write.g_entry[1].g_beat[2].stored[57] (core_clk) to u_line.tail[9] (pclk)
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 8189.9 (at most 7760)

Setup +20.4 ps and hold +7.1 ps passed in the sign-off's own sessions, and DRC,
LVS, routing and IR passed. The first two failures are the configuration's: the
14-bit ``VC_GCRA`` fields leave bits 31:30 of the register bus unread, and the
tail register reads the FIFO entries under the same write pointer as the word
pair. With an ``[[allow]]`` entry and the tail added to the FIFO crossing's
targets, ``signoff run signoff/pwe_port.toml --only structure,crossings`` on the
same layout passes both.

The die area is a miss of the layout. The floorplan sizes the partition from
its synthesized cell area at 50% utilisation, and the tail register and its
logic raised that area, so the die grew from 66.6 x 116.4 to 68.5 x 119.6 um.
The same cells (4,373.5 um2) in the frozen outline's core would stand at about
60% against the 58% ceiling. The row stands in ``signoff/pending``.

Placement repair
================

The placement stages of both levels ended after timing-driven global
placement, stitching and legalization, with no repair of their own. The
slice missed by 177 ps in the codec's plane logic and the top by 1,381 ps
on an unbuffered scan input. A one-off ``repair_design`` and
``repair_timing`` reached +39 ps and -17.5 ps, and its log counted 17,305
Vt swaps, which was read as a breach of the 28% SLVT limit.

Diagnosis
---------

The swaps were not counted as cells. Most of them went from SLVT to LVT,
where synthesis had given more speed than the placed paths needed, and a
count of the cells by their masters showed the SLVT share falling, not
rising. The stage had no repair, no Vt count and no buffer tree on
``scan_en``, which case analysis holds and the repair therefore leaves
alone.

Fix
---

Each placement stage now lifts the case analysis on ``scan_en`` while
``repair_design`` buffers it and the scan inputs, repairs setup at SS with a
margin of 20 ps, counts the Vt mix in its log (``vt_mix:``) and stops if
SLVT passes 28% of the cells or reaches a flop, clock gate or buffer.
Flops, clock gates, buffers and inverters stay LVT through the cells left
out.

Results
-------

The RTL was the working tree while it was still being finished, so each
run below synthesized its own netlist.

=========  ==============  ==========  ==========  =========  ===========
level      RTL (cells)     WNS before  WNS after   TNS after  SLVT
=========  ==============  ==========  ==========  =========  ===========
slice      49,925          -177 ps     +40.5 ps    0          3.7%
slice      50,337          -177 ps     +78.8 ps    0          8.7%
top        27,635          -1,381 ps   -30.9 ps    -86.3 ps   4.5%
=========  ==============  ==========  ==========  =========  ===========

The scan enable of the slice was buffered into a tree of 14,166 sinks and
12 levels. The top's remaining misses are in ``top-port-bounds``.

Paths long in the RTL
---------------------

One path of the top is long in the RTL itself. It starts at a slice's
``l2_wr_valid`` (a register in the slice) and ends at
``u_l2_arbiter.u_write.credits`` through 13 levels of logic (OR3, OA33,
AND4, AND3, AO32, OR3, OAI21, three full adders and an AO221) after about
460 ps of buffered wire from slice 3. In the RTL, ``l2_channel`` forms
``transfer`` and ``unused_grant`` from ``slice_valid`` and ``slice_ready``
in the same cycle and adds them to ``credits``. It met after repair once the
constraints below were in, and it stays the top's nearest path to the
slices. The slice's own codec paths met after repair without a change to
the RTL.

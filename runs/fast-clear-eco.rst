Fast-clear ECO
==============

``fast-clear-eco`` laid out revision B again with release 1.1's second
patch, ``eco/fast_clear.patch`` (Veldt-LSU specification, Stores into
fast-clear blocks), as the ECO on revision A's frozen slice database and
then on revision A's routed top, and judged the slice with the sign-off
command. Revision A's RTL, scripts and layouts were not changed. The
build's revision A layouts were release 1.0's, with the top rebuilt for
its frozen side pins (run record Top side pins).

The patch in synthesis
----------------------

=============================  ============  ============  ==============
figure                         revision B,   revision B,   fast-clear
                               release 1.0   release 1.1   patch
=============================  ============  ============  ==============
cells after synthesis          53,156        54,782        +1,626 (+3.1%)
registers                      14,012        14,168        +156
cell area with memories (um2)  11,940.0      12,184.1      +244.1
=============================  ============  ============  ==============

First layout: an input port without a buffer
--------------------------------------------

The first ECO of the patched netlist (commit ``fbddba5``) closed timing,
but the sign-off command's electrical check failed on two input ports:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 501 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: req_op[0], req_op[1]
   PASS  slack        36 of 36 items passed, 502 s

The placement stage had buffered every port, and ``req_op`` still ended at
its buffers in ``3_place.v``. In ``6_final.v`` each bit drove a new buffer
and an ``OR3x1`` (``remap24764``) straight from the port. The patch takes
the request's op into the picks' write enable (a load about to enter the
lookup stage holds off the picks' writes only when the lookup stage can
take it), so the path from ``req_op`` became one of the slice's tighter
ones, and the timing repair of the clock tree or routing stage rebuilt its
logic onto the port net. Revision A's stages cannot change, so revision
B's own ECO stage (``flow/eco_slice.tcl``) now buffers the ports after it
reads the constraints and keeps the nets between port and buffer as they
are: 1,004 of 1,012 port nets, the clock and ``scan_en`` (under case
analysis) being left to the placement stage as before. The port buffers
then count in the utilization at placement, 45.7% against 45.4% in the
first layout.

The slice
---------

================================  ==============  ==============
figure                            release 1.0     release 1.1
================================  ==============  ==============
utilization at placement          44.2%           45.7%
setup at SS, func                 +22.7 ps        +42.5 ps
hold, worst corner and mode       +11.2 ps        +7.3 ps (FF)
port-register skew at SS          8.9 ps          36.6 ps
IR drop                           0.74%           0.74%
power on the workload             36.4 mW         36.7 mW
cells placed                      n/a             67,475
router violations, DRC            0, 0            0, 0
mutants, general and control      29/30, 20/20    28/30, 19/20
lines and branches covered        n/a             99.7%, 99.3%
================================  ==============  ==============

The release 1.1 column is the sign-off command's run of
``signoff/lsu_slice_revb.toml`` on this build at commit ``9bed05c``, the
layout's own commit, which peaked at 24.7 GB on six
cores (``scripts/peak_memory.py``). It passed 28 checks and failed two:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/lsu_slice/final.def
   FAIL  record       16 of 20 items passed, 0 s
           fail synth_cells: 54778, recorded as 53152 (within 1.06e+03)
   SIGNOFF FAIL lsu_slice_revb (not signed off): 28 passed; failed: frozen, record

The build held revision A's routed slice without its ``final.def`` copy,
which ``make slice-final`` writes, so the frozen check had no start; the
copy was made after the run. The record check compares with release
1.0's figures in ``runs/signoff.csv``, which the patch changes on purpose
(cells, cell area, utilization, setup slack); the whole run of release 1.1
records its own. Neither is a fault of the layout, and neither was judged
again in this run.

Three mutants survived, two of them in the patch's lines: one that never
marks a new entry as a fast-clear entry, and one that makes the write-back
buffer write again the words of a moved entry that the banks already
hold. Both keep every outcome and lose only rate, which no bench run
enforced. The third lets a whole-word store write its bank while its block
is in FILL. Revision B no longer refills fast-clear blocks for loads, so
the bench's cases of a store during a refill, all on fast-clear blocks,
stopped reaching it. The bench gains a rate check on the fast-clear path
and a store during the refill of a compressed block (Veldt-LSU
verification).

Own checks on the same build
----------------------------

``make compare-abstracts`` found no pin difference between the two
revisions' slice abstracts (1,012 pins each, the same LEF size and the
same 2,017 timing arcs in each corner's Liberty). The pins' timing moved
with the new layout: at SS the inputs' setup times fell by up to about
100 ps and their hold times rose by up to about 70 ps (``cfg_valid``
155.3 ps against 87.6 ps), and the outputs' clock-to-output times fell by
up to about 160 ps. The top's routed ECO took up the hold.

``make stress`` passed on both revisions (peak 2.6 GB): revision B's
cleared-tile streams at 1.000 over whole bursts and 1.028 at the ports,
clear-then-draw at 0.213, and the resident streams unchanged (1.050,
1.000, 1.000); revision A at 0.236 and 0.131, reported only.
``make image-compare`` found revision B's L2 image with MIN_BASE at 0
equal to revision A's in all five runs it compares.

The top
-------

Revision B's top was made from revision A's rebuilt top with the new slice
views, by the top's routed ECO:

.. code-block:: text

   eco_top: with revision B's slices, worst setup 19.0, worst hold -37.5
   eco_routed: at the start at the slow corner, worst setup 13.4, worst hold 22.8
   eco_routed: at the start at the fast corner, worst setup 208.9, worst hold -0.5
   eco_routed: after repair, on the changed nets' estimates at the fast corner, worst setup 208.9, worst hold 3.2

It places 67,355 cells against release 1.0's 65,594, with the same SLVT
share (4.4%).

The sign-off command's run of ``signoff/veldt_lsu_revb.toml`` on this build
(commit ``601cbdc``, ten cores, peak 27.0 GB, 7,536 s) passed 30 checks
and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3739 s
   PASS  clocks       16 of 16 items passed, 6120 s
   PASS  ir           2 of 2 items passed, 7096 s
   PASS  routing      6 of 6 items passed, 7536 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lsu_slice: build/signoff/lsu_slice_revb/report.json says FAIL
   SIGNOFF FAIL veldt_lsu_revb (not signed off): 30 passed; failed: levels

The levels check reads the slice's verdict, which failed on its frozen
and record checks alone (above).

================================  ==============  ==============
figure, revision B's top          release 1.0     release 1.1
================================  ==============  ==============
setup at SS, func                 +6.2 ps         +18.5 ps
hold at SS, TT, FF                +19.8, +12.0,   +22.8, +12.2,
                                  +3.2 ps         +3.2 ps
port-register skew at SS          29.2 ps         29.2 ps
IR drop                           0.86%           0.87%
power on the workload             296.3 mW        298.4 mW
cells placed                      65,594          67,355
router violations, DRC            0, 0            0, 0
================================  ==============  ==============

Memory
------

``scripts/peak_memory.py`` measured the sign-off command's own processes
at 24.7 GB for the slice on six cores and 27.0 GB for the top on ten. The
machine's used memory, logged every 30 s (not kept), reached 38.8 GB with
the top's run beside a CI run. The whole run's schedule (a slice beside
the layouts or the own checks, each top alone) keeps within 47 GB by these
figures.

What stays open
---------------

* Neither run is a sign-off: release 1.1 needs the whole ``make signoff``
  run from a clean checkout.
* Of the three surviving mutants, the first is caught by the cleared-tile
  rate of the fast_clear run, and a narrower form of the second by its
  pass in the odd words (29 of 30 and 20 of 20 at commit ``ba2d121``). The
  third is reached by no legal input. A refill runs only for a load, which
  holds the lookup stage until the refill ends, or for the write-back
  buffer's block, into which no store goes straight, so the store during a
  refill does not reach it either (Veldt-LSU verification, Results).
* With the new runs the bench's simulation in sign-off takes 44.3 s at
  revision B's top and 45.1 s at its slice, over the 40 s that the
  sign-off command's guidance gives for all runs together; the check does
  not enforce it (Veldt-LSU verification).

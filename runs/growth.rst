Cell growth
===========

The top of revision A was synthesized to 27,644 cells and routed with
66,626, the eight slices, taps and fill aside. The slice grew from 50,905
standard cells after synthesis to 61,007 routed. The counts below were
taken from the stage databases of the clean build of commit ``dd068d3``
(the same layouts as the signed-off ``pass-8``). Each cell that the layout flow adds is named
after the step that made it (``input``, ``output``, ``load_slew``,
``max_length``, ``rebuffer``, ``remap``, ``clkbuf``, ``hold``), and each
added buffer was followed back through other buffers to the cell or port
that drives its tree and forward to the pins that it serves. Taps (8,189
at the top) and fill (2,414,427 cells) are left out of every count.

Top, by stage
-------------

=========================  ===========  ==========  ==========  ==========  ==========
kind                       synthesis    placed      tree        global      routed
                                                                route
=========================  ===========  ==========  ==========  ==========  ==========
synthesized cells          27,644       27,249      27,201      27,032      27,032
rebuilt logic              0            686         674         1,064       1,064
port buffers               0            1,307       1,240       1,240       1,240
repeaters: slice pins      0            10,723      9,137       9,137       11,530
repeaters: core ports      0            5,666       3,531       3,531       3,907
repeaters: L2 ports        0            1,487       298         298         462
repeaters: scan shift      0            501         348         348         508
repeaters: scan enable     0            457         431         431         513
repeaters: top logic       0            6,037       5,110       5,102       7,570
clock tree                 0            0           591         591         591
hold buffers               0            0           2,421       12,188      12,209
total                      27,644       54,113      50,982      60,962      66,626
=========================  ===========  ==========  ==========  ==========  ==========

The synthesized cells are 8,856 flops, 57 clock gates and 18,731 logic
cells. The floorplan swaps every flop for its scan flop one for one. A
repeater is put in a row by the cause at the end of its tree: a tree that
starts or ends at a slice pin counts as a slice pin repeater (the spine's
buses between the slices and the columns, the L2 arbiter and the register
port), one at a core or L2 port as a port repeater, one on ``scan_en`` as
the scan enable tree, and the rest as top logic. The slice pin and core
port repeaters, 15,437 cells, are the main cost of the spine: its buses
run up to 700 um from slice to port.

* Placement added 26,469 cells. Repair of slew, load and wire length at
  placement (``load_slew``, ``max_length``) and the timing-driven placer's
  own repair put in most of the repeaters, and setup repair rebuilt 462
  cones of logic.
* The clock tree stage took out 6,614 repeaters and put in 704 while it
  repaired setup on the built tree. The tree has 591 buffers (578 on
  ``clk`` to 8,787 sinks, 13 on ``reg_clk``).
* Global routing added 9,769 hold buffers, the greatest step, and took
  out two of the tree's.
* The routed repair added 5,632 repeaters on the 9,293 pins that met or
  passed their slew or load limit on the extracted wires.

Hold buffers
------------

Each chain of hold buffers was timed at SS and at FF, each corner in a
session of its own on the flow's extracted wires. The path group is that of
the worst hold path through the chain. A chain is taken as needed at a
corner when that path's slack, less the delay of every hold buffer on it,
is below zero. Taking the buffers out changes the loads, so this is an
estimate. No chain is needed at SS alone.

==============  ========  ========  ==========  ===========  =======
path group      FF only   SS, FF    neither     added at     total
                                                global
                                                route
==============  ========  ========  ==========  ===========  =======
slice pins      2,885     22        4,004       5,683        6,911
top registers   7         0         2,490       2,252        2,497
L2 ports        15        1,772     0           1,160        1,787
core ports      64        441       41          498          546
scan shift      104       61        218         174          383
register port   6         78        1           2            85
total           3,081     2,374     6,754       9,769        12,209
==============  ========  ========  ==========  ===========  =======

The L2 and core ports' chains are needed at both corners. Their inputs
carry a minimum delay of 0 from the mean clock arrival, and the port
registers are clocked after the mean. The slice pin chains sit almost all
on paths from a slice's outputs to the response columns, the L2 arbiter and
the register port, and are needed at FF alone. The top register chains are
needed at neither corner.

With every hold buffer taken out of the routed top and wires estimated
from placement, 673 endpoints miss hold at FF or SS, and 1,256 miss a
margin of 10 ps (769 of them slice outputs at FF).

Waste: clock wires on global routes
-----------------------------------

On global routes the top's clock tree reads much later than it is. The
late clock arrival at SS, as the mean over the top's registers with its
range, and at the slices' clock pins:

=====================  ===================  ===================
estimate               top registers        slice clock pins
=====================  ===================  ===================
placement (tree)       621 ps (616 to 633)  328 to 348 ps
global routes          676 ps (629 to 709)  339 to 359 ps
extracted (routed)     583 ps (547 to 598)  293 to 309 ps
=====================  ===================  ===================

Over the registers, the global routes read the clock 48 to 122 ps later
than the extracted wires (100 ps at the median), and the slices' pins far
less. The registers then appear late against the slices and against each
other. Hold fell from +8.3 ps after the tree to -27.1 ps on the global
routes, with 1,987 endpoints under the 8 ps margin at FF (1,409 of them
slice outputs), and none on the placement estimate or on the extracted
wires. The global route stage mends them with 9,769 hold buffers, most of
which the routed top does not need. At the top, hold is better left to the
repair on extracted wires (see the proposal below).

Waste: the slices' clock latency
--------------------------------

A slice's Liberty view gives the clock tree builder its latest clock pin
as the insertion delay, 273.3 ps at SS (``max_clock_tree_path`` at zero
slew). That pin is the metadata array's, on a buffer of its own. The
slice's 13,801 clock pins (registers and memories) are clocked at 227.7 ps
on average, and only four of them later than 250 ps. The builder meets the latest pin with the
top's registers, so the slices' registers are clocked early. On the
extracted top without derates:

======  =====================  ==================  ====================
corner  top registers (mean)   slice clock pins    slice registers
                                                   against the top's
======  =====================  ==================  ====================
SS      555.5 ps               279.2 to 293.8 ps   34 to 49 ps early
FF      335.6 ps               164.8 to 181.2 ps   18 to 34 ps early
======  =====================  ==================  ====================

A slice output launched early reaches the response columns and the L2
arbiter early, so the slice outputs need hold buffers at FF. A slice
input captured early has more hold margin than it needs (53.5 ps at FF at
the least, 118.7 ps at SS).

Fixes tried at the slices' clock pins
-------------------------------------

Two ways of clocking the slices' registers with the top's were built from
the placed top of the base, with everything else as in the base.

* Latency built as skew: ``flow/top_cts.tcl`` set a latency of 45 ps (273
  less 228) on the slices' clock pins before the tree, and the tree
  builder built it as skew and removed it (an option of the tree builder,
  given in the tree hook). With a latency on a pin the builder puts no skew on
  purpose into the tree, so the whole tree changed: 540 buffers for 591,
  the top's registers about 30 ps later, and wider skew among them at FF.
* Delay buffer: after the tree, ``flow/top_cts.tcl`` puts a BUFx4 at each
  slice's clock pin, 1 um into the spine, and keeps it from repair. The
  tree stays as built and the pins are clocked 34 ps later at SS and 18 ps
  at FF.

Both failed sign-off's setup check (below) and neither is committed.

Slice registers against the top's registers, on the extracted top without
derates:

======  ===================  ===================  ===================
corner  base                 latency as skew      delay buffer
======  ===================  ===================  ===================
SS      34 to 49 ps early    9 to 19 ps early     2 ps late to 20
                                                  early
FF      18 to 34 ps early    9 to 16 ps early     2 ps late to 17
                                                  early
======  ===================  ===================  ===================

Fix proposed: no hold repair on the top's global routes
-------------------------------------------------------

In ``flow/route.tcl`` the top skips ``repair_timing -hold`` on the global
routes, so that hold is repaired on the extracted wires by the routed
repair. The setup repair on global routes still mends the hold that it
breaks (2,171 buffers in the base). This was run from the tree stage's
databases outside make, because the slice uses the same script and a
change to it rebuilds the slice. Detailed routing left no violation, and
the routed repair put in 3,023 hold buffers in its first round and met
hold there. The change is:

.. code-block:: tcl

   repair_timing -setup -setup_margin [set ${level}_route_setup_margin]
   if {$level ne "top"} {
     repair_timing -hold -hold_margin [set ${level}_hold_margin]
   }

It was then committed and run through make on the RTL frozen again
(Veldt-LSU specification, RTL freeze). The sign-off command's slack check
of that top missed setup at SS in func by 45.1 ps:

.. code-block:: text

   core3_req_valid -> u_ingress3.u_buffer.u_main_gate.u_icg     -45.1 ps
   core3_req_valid -> u_ingress3.u_buffer.u_spare_gate.u_icg    -40.9 ps
   core0_rsp_ready -> u_egress0.u_buffer.u_spare_gate.u_icg     -22.8 ps
   u_slice3 -> u_l2_arbiter.u_read.credits[3]                   -22.5 ps

The change was taken back, but the top rebuilt without it showed the same
misses in the flow (-20.4 ps on the first path), so it was not their cause.
The input ports' budget counts from the mean clock arrival at the top's
registers, 547 ps, while the ingress clock gates are clocked at 373 ps, and
the slice's pins had moved (run record Ninth pass). With the pins frozen
and the clock gate step at both levels (Veldt-LSU floorplan, Clock gates on
port paths), the top was built both ways and judged by the slack check:

===========================  =====================  ======================
figure                       hold repair on global  hold repaired on
                             routes                 extracted wires only
===========================  =====================  ======================
routed cells                 70,980                 65,948
sign-off setup, func SS      -2.7 ps                +2.6 ps
sign-off hold, func FF       -3.7 ps                +4.3 ps
===========================  =====================  ======================

The flow therefore leaves the top's hold to the repair on extracted wires
(``flow/route.tcl``), which saves 5,032 cells on this RTL.

Results
-------

Cells and timing of the routed top, from the flow's own extraction at
each corner in a session of its own, and the sign-off command's slack check
(``signoff run --only slack``, func and shift at SS, TT and FF) where it
was run. The sign-off figures of the base are those of ``pass-8``. The
delay buffers are counted with the clock tree. In the table of runs the
five runs are ``growth-latency``, ``growth-delay-buffer``,
``growth-global-hold``, ``growth-latency-global-hold`` and
``growth-delay-buffer-global-hold``, in the order of the columns.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - latency as skew
     - delay buffer
     - no hold repair on global routes
     - latency as skew, no hold repair on global routes
     - delay buffer, no hold repair on global routes
   * - routed cells
     - 66,626
     - 63,965
     - 63,352
     - 62,204
     - 59,158
     - 57,297
   * - hold buffers
     - 12,209
     - 9,442
     - 9,291
     - 7,613
     - 4,866
     - 3,262
   * - of them at slice pins, at top registers
     - 6,911, 2,497
     - 2,975, 3,540
     - 4,236, 2,138
     - 4,111, 799
     - 592, 1,946
     - 975, 80
   * - clock tree buffers
     - 591
     - 540
     - 599
     - 591
     - 540
     - 599
   * - setup, SS
     - +12.0 ps
     - +4.5 ps
     - +0.7 ps
     - +10.4 ps
     - +3.0 ps
     - +6.0 ps
   * - hold, SS
     - +16.0 ps
     - +28.7 ps
     - +24.4 ps
     - +35.7 ps
     - +26.4 ps
     - +11.2 ps
   * - hold, FF
     - +6.9 ps
     - +10.4 ps
     - +8.3 ps
     - +12.6 ps
     - +10.2 ps
     - +5.4 ps
   * - sign-off setup and hold
     - +5.0 ps, +6.3 ps
     - -10.2 ps, +8.9 ps
     - -24.7 ps, +6.7 ps
     - +1.5 ps, +12.2 ps
     - not run
     - -20.1 ps, +5.1 ps

The worst setup path of every run is the response columns' loop through
the egress arbiters (Veldt-LSU floorplan, Spine placement), from a
``main_valid`` to a clock-gate enable in column 0. In the run with the
latency built as skew sign-off read it at -10.2 ps:

.. code-block:: text

   fail setup/func/SS: -0.010235 ns (at least 0), u_rsp_column3.g_side[1].u_buffer.main_valid$_DFF_P_/QN to u_rsp_column0.g_side[0].u_buffer.u_main_gate.u_icg/ENA; 5 of 21739 endpoints miss, by 0.03008 ns in all

Its clock gate is clocked 200 ps before the launching flop there (197 ps
in the base), with a slower clock edge and 94 ps of setup for 88, and the
path is 15 ps longer. The delay buffer leaves the tree as it was built,
but the repairs after it land differently, and on the flow's extraction
the gate there stands 230 ps ahead of the flop. The loop's slack moves by ten ps or more from run to
run, more than the base's +5.0 ps, so neither change can land on its own.

The delay buffer also delays the slices' outputs, and sign-off found one
of them short as well (``u_slice7`` to ``u_l2_arbiter.u_read.credits[4]``,
-5.6 ps). Without hold repair on the global routes alone, the top has
4,422 fewer cells and 4,596 fewer hold buffers, and sign-off passed its
slack check at +1.5 ps of setup and +12.2 ps of hold, 3.5 ps less setup
and 5.9 ps more hold than the base:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1522 s
   figures: period_ns=0.909 setup_slack_ns=0.001521 hold_slack_ns=0.012161

Every run with a change at the slices' pins that sign-off timed failed on
the loop, by 10 to 25 ps. The change at the slices' pins stays out until
the loop has more slack. The change to the global routes' hold repair is
the one to take up, with a whole sign-off run.

Slice
-----

=========================  ===========  ==========  ==========  ==========
kind                       synthesis    placed      tree        routed
=========================  ===========  ==========  ==========  ==========
synthesized cells          50,905       49,557      49,225      49,220
rebuilt logic              0            1,684       1,880       1,878
port buffers               0            1,005       1,005       1,005
repeaters                  0            3,962       4,053       4,047
clock tree                 0            0           851         851
hold buffers               0            0           2,999       4,006
total                      50,905       56,208      60,013      61,007
=========================  ===========  ==========  ==========  ==========

The four memories are left out. Every input and output of the slice takes
a port buffer (496 and 509). Setup repair at placement rebuilt logic and
added 1,405 buffers where it took out 1,464. The clock tree has 847
buffers and one buffer of its own at each memory's clock pin. Of the 4,006
hold buffers, 2,999 come from the tree stage, 1,006 from the global routes
and one from the routed repair. By where they stand: 1,454 on paths from the
slice's inputs (859 L2, 533 request and response, 62 configuration), 662 at
the memories' pins, 275 on scan links and 1,615 between registers. As at
the top, the inputs' minimum delay counts from the mean clock arrival, and
their first registers are clocked after it. The slice's global routes add
about a tenth as many hold buffers as the top's (1,006 against 9,769).

Not checked
-----------

No run was taken through the whole sign-off, and none through make
signoff. The slack check ran on the base's slice views for every run but
the combination of the latency built as skew with no hold repair on global
routes. The runs without hold repair on global routes were made outside
make, with the changed script run by hand on copies of the tree stage's
databases. The hold
figures per chain rest on the flow's own extraction and on taking the
buffers' delay off the worst path, and the counts of misses without any
hold buffer on wires estimated from placement. The power of the added
cells was not measured.

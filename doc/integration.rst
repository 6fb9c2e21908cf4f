Veldt-LSU integration
=====================

Veldt-LSU is delivered to the chip as one hard block, ``veldt_lsu``, of
936.576 x 314.01 um and class BLOCK. It holds its own spine logic and eight
instances of the hardened slice ``lsu_slice`` (226.368 x 112.05 um), with
the slices' layouts merged into its GDS. The chip places and times the top
as a whole. The slice's own views are delivered as well, for flat timing and
for the comparison of the two revisions.

This document gives what the chip needs and cannot read from the views.
Figures come from the committed documents and run records, each named where
it is used, or from the views of revision A's build of release 1.0
(called the revision A build below), which ``make handoff-reva`` writes:
the layouts of the whole run of the Eleventh pass, which a clean checkout
of the release rebuilds the same (run record Release 1.0).

Hand-off views
--------------

``make handoff`` writes each revision and level into
``build/handoff/<revision>/<level>/``, where the revision is ``a1`` or
``revb`` (``reva`` with ``make handoff-reva``, which is not handed off) and
the level is ``lsu_slice`` or ``veldt_lsu``. Nothing in it is committed.

=============================  ===============================================
file                           contents
=============================  ===============================================
``<level>.gds``                the merged layout. The memories (4 in a slice,
                               32 in the top) are empty cells
                               (``fakeram_256x128``, ``fakeram7_128x64``),
                               which the chip fills with their own layouts
``<level>.lef``                the abstract, with its pins and with every
                               layer that the level uses (M1 to M7 at the top,
                               M1 to M6 in the slice) obstructed over the
                               whole outline
``<level>_SS.lib``, ``_TT``,   timing views, one corner a session, written
``_FF``                        from the routed and extracted level with the
                               constraints of mode ``func`` without their
                               driving cell
``<level>.v``                  the routed netlist without supply pins, taps
                               and fillers
``<level>.supply.v``           the routed netlist with supply pins, taps and
                               fillers
``<level>_SS.spef``, ``_TT``,  parasitics of the routed level
``_FF``
``<level>.func.sdc``,          constraints of each mode, written back from the
``<level>.shift.sdc``          routed level
``files.md5``                  the MD5 sum of each file above
=============================  ===============================================

The flow extracts once, with the platform's only set of extraction rules, so
the three SPEF files of a level are the same extraction. Timing at FF with
them leaves out the shorter wire delays of a fast process. The top's SPEF is
OpenROAD's extraction of the top after its routed ECO, the extraction that
the ECO's last round judged (Veldt-LSU floorplan, section Routed ECO); the
slice's is the place-and-route tool's, from which its timing views are
written.

The constraints in ``constraints/`` take their port budgets from procedures
that the sign-off command installs, which measure the clock tree. The
hand-off SDC is written back from the routed level, so every budget names
the register whose clock arrival it counts from (``-reference_pin``) and the
procedures are not needed. The derates, uncertainties, case analysis,
drivers, loads and exceptions are those of Veldt-LSU constraints.

Revision B's half of the target reads the same file names from
``build/revb/lsu_slice`` and ``build/revb/veldt_lsu`` (``REVB_SLICE``,
``REVB_TOP``), which revision B's ECO targets write.

Pins
----

Every signal pin of the top lies on the edge named in Veldt-LSU floorplan
(Top pins). The spans below are those of the revision A build's LEF, in um
from the lower left corner.

=====================  =====  ======  ========================================
ports                  edge   layer   span
=====================  =====  ======  ========================================
``core0_*``            north  M7      x 1.296 to 231.248
``core1_*``            north  M7      x 235.408 to 467.024
``core2_*``            north  M7      x 470.096 to 701.136
``core3_*``            north  M7      x 703.696 to 935.312
``l2_rd_*``            south  M7      x 313.296 to 462.864
``clk``                south  M7      x 465.296
``rst_n``              south  M7      x 471.248
``l2_wr_*``            south  M7      x 473.616 to 623.312
``reg_*``              west   M4, M6  y 169.068 to 185.388
``scan_in[7:4]``,      east   M4, M6  y 112.140 to 112.524
``scan_out[7:4]``
``scan_en``            east   M4      y 174.060
``scan_in[3:0]``,      east   M4, M6  y 201.488 to 201.872
``scan_out[3:0]``
=====================  =====  ======  ========================================

The north pins of each core run from west to east in this order:
``req_valid``, ``req_ready``, ``req_op``, ``req_addr``, ``req_mask``,
``req_data``, ``req_tag``, ``rsp_valid``, ``rsp_ready``, ``rsp_tag``,
``rsp_data``. The south pins run ``l2_rd_req_valid``, ``l2_rd_req_credit``,
``l2_rd_req_addr``, ``l2_rd_req_id``, ``l2_rd_rsp_valid``,
``l2_rd_rsp_id``, ``l2_rd_rsp_data``, then ``clk`` and ``rst_n`` in the
centre channel, then ``l2_wr_valid``, ``l2_wr_credit``, ``l2_wr_addr``,
``l2_wr_mask``, ``l2_wr_id``, ``l2_wr_data``, ``l2_wr_done_valid`` and
``l2_wr_done_id``. Bits of a bus rise from west to east. The west and east
pins are interleaved within their spans, where the pin placer put them at
release 1.0.

Every pin of the top is fixed by the floorplan script, and so is every pin
of the slice. The north and south pins are spaced out on M7 tracks by rule.
The west and east pins are placed from a table of their places at release
1.0 (Veldt-LSU floorplan, Top pins), so a new netlist moves none of them.
Their shapes equal those of release 1.0, whose DEF marked them as placed,
and the DEF now marks them as fixed like the other pins.
The block has 1,087 input and 957 output signal pins.

The M7 supply straps and the abstract's obstructions reach 9 nm beyond the
lower and upper edges of the outline (y -0.009 to 314.019), where the
strap ends of the power grid stand. The chip must allow for them at the
block's edges.

Clocks
------

=============  ===========  ==============  ===============  ===================
clock          period func  period shift    setup            hold
                                            uncertainty      uncertainty
=============  ===========  ==============  ===============  ===================
``clk``        909 ps       10 ns           25 ps            8 ps
``reg_clk``    10 ns        10 ns           25 ps            8 ps
=============  ===========  ==============  ===============  ===================

Each clock enters at the port of its name. The two clocks are asynchronous
in ``func`` and come from one tester source in ``shift`` (see Scan).

The clock latency from each pin to the registers is given below as the
minimum and maximum clock tree paths of the top's Liberty views of the
revision A build (rising edge, at a 20 ps transition at the pin).

=============  ====================  ====================  ====================
clock          SS                    TT                    FF
=============  ====================  ====================  ====================
``clk``        490.7 to 651.2 ps     370.1 to 496.7 ps     291.8 to 405.6 ps
``reg_clk``    56.2 to 66.0 ps       43.5 to 50.1 ps       35.5 to 41.1 ps
=============  ====================  ====================  ====================

The top's tree is built to the latency of the slices' clock pins, so that
its own registers are clocked with the slices' registers. At release 1.0
the sign-off command reads a mean ``clk`` arrival of 623.3 ps at the top's
registers at SS, 80.1 ps of skew, and 29.2 ps of skew at its port
registers (run record Release 1.0). Revision B's top has the same ``reg_clk``
latencies and ``clk`` latencies of 479.9 to 651.3 ps at SS, 363.3 to
496.8 ps at TT and 287.1 to 405.7 ps at FF. The ``clk``
pin is not a sink, so the chip's clock tree must balance the block with
these latencies.

Every port budget counts from the mean arrival of its clock at the block's
own registers, which the hand-off SDC names. The chip therefore has the
budget below from that arrival to the pin, with every input driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. Every minimum
delay is 0.

=================================  ===========  ==============  ==============
interface                          clock        func in / out   shift in / out
=================================  ===========  ==============  ==============
core requests and responses        ``clk``      350 / 350 ps    4 / 4 ns
L2 read and write channels         ``clk``      450 / 450 ps    4 / 4 ns
register port                      ``reg_clk``  4 / 4 ns        4 / 4 ns
scan inputs and outputs            ``clk``      unused          4 / 4 ns
=================================  ===========  ==============  ==============

The register handshake crosses between the two clocks through two-flop
synchronizers inside the block. The scan pins carry nothing in ``func`` and
are bounded there by one shift period (Veldt-LSU constraints, Exceptions).

Resets
------

Both resets are asynchronous and active low. Each is synchronized inside
the block in its own domain and takes hold two cycles of its clock after
the pin falls. From the pin to its synchronizer each is bounded by one
``clk`` period and has no hold check.

=============  ======================  =======================================
reset          minimum low time        clears
=============  ======================  =======================================
``rst_n``      40 ``clk`` cycles and   every ``clk`` register, the open tiles
               3 ``reg_clk`` cycles    and their dirty data, the credit
                                       counters and every register
``reg_rst_n``  4 ``reg_clk`` cycles    the ``reg_clk`` side of the register
                                       handshake
=============  ======================  =======================================

Both clocks must run during a reset, because the synchronizers and the
synchronous resets behind them need their edges. After ``rst_n`` rises the
core ports stay not ready while every slice clears its tag array (Veldt-LSU
interface, Resets).

``rst_n`` must also reset this cluster's port in the L2. While it is low
the L2 accepts nothing from the block, returns nothing to it and drops the
cluster's outstanding transactions, and both credit counts start again at
16. The full behaviour is given in Veldt-LSU interface (Resets).

Scan
----

Mode ``shift`` is entered with ``scan_en`` at 1, and both clocks then run at
100 MHz. The chains assume that ``clk`` and ``reg_clk`` come from one tester
source and are timed as one synchronous pair, so no lockup latch stands
between them. The ``reg_clk`` tree is about 480 ps shorter than the ``clk``
tree. Every chain therefore takes its ``clk`` flops first and its
``reg_clk`` flops last, and never passes from a ``reg_clk`` flop to a
``clk`` flop. Two independent tester clocks would break this assumption.
Every clock gate is held open while ``scan_en`` is 1.

The top has eight chains. Chain ``k`` runs from ``scan_in[k]`` through the
four chains of slice ``k`` in order (0 to 3), then through the top's own
flops in front of slice ``k``, to ``scan_out[k]``. The lengths below come
from the run record Scan shift, and ``scripts/scan_chains.tcl`` traces the
revision A build to the same lengths.

======  ==========  ===========  ===========  ============  ===============
chain   input       output       slice flops  top flops     length
======  ==========  ===========  ===========  ============  ===============
0 to 2  ``scan_in   ``scan_out   13,797       1,107         14,904, not
        [k]``       [k]``                                   inverting
3       ``scan_in   ``scan_out   13,797       1,108         14,905,
        [3]``       [3]``                                   inverting
4 to 7  ``scan_in   ``scan_out   13,797       1,107         14,904, not
        [k]``       [k]``                                   inverting
======  ==========  ===========  ===========  ============  ===============

Every scan flop has only an inverted output, so the polarity of a chain
follows from its flops and the inverters in its links. Each slice chain
holds 3,449 flops (3,450 in chain 3).

Power
-----

The supply pins of the top are its M7 straps, 0.544 um wide, VDD and VSS
0.096 um apart, at a pitch of 8.768 um across the whole height of the die.
There are 107 straps of each net. The first VSS strap's left edge is at
x 3.728 um and the first VDD strap's at x 4.368 um. The block has no metal
above M7.

The top's IR drop was measured with the supply fed only where the chip's
M8 straps would cross the M7 straps (Veldt-LSU floorplan, Top power). The
M8 straps are an assumption of this block: horizontal, 20 um apart for
each net, VDD 5 um above each multiple of 20 um from the die's lower edge
and VSS 10 um above VDD. That gives 1,712 VDD and 1,605 VSS feed points.
If the chip's M8 straps stand elsewhere, the feed points that ``make
top-sources`` writes must follow them, and the top's IR drop must be
measured again.

The specification's static drop of 3% per rail is shared between the two
levels, whose drops add.

=====  ======  ====================  ====================================
level  share   measured              run
=====  ======  ====================  ====================================
top    2.0%    0.87% (VSS, 6.09 mV)  Eighth pass, fed at the M8 crossings
               0.80% (VDD)
slice  1.0%    0.74%                 Seventh pass, fed at the M7
                                     crossings, repeated in the Eighth
                                     pass
both   3.0%    1.61%
=====  ======  ====================  ====================================

The drop in the chip's grid above M8 is not part of these figures. The
block's power on the workload is 299.2 mW at TT, of which each slice takes
36.84 mW (Eighth pass).

Keep-out
--------

The spine holds a keep-out for the cluster's process and thermal monitor,
which the chip's floorplan places there.

=====================  =====================================================
item                   value
=====================  =====================================================
lower left             (398.288, 147.005) um
upper right            (418.288, 167.005) um
size                   20 x 20 um, 60 um west of the die's vertical centre
                       line on the spine's centre line
kept free              cells, and routing on M1 to M4
=====================  =====================================================

The block's wires and supply straps may cross the keep-out on M5 to M7.
``make check-floorplan-routed`` on the revision A build finds no wire on M1
to M4 and no cell in it.

The abstract LEF does not show the keep-out. Its obstructions cover the
whole outline on M1 to M7, so the chip must open the keep-out on M1 to M4
itself before it places the monitor, and take the shapes on M5 to M7 over
it from the GDS or the routed DEF.

Estimates
---------

The memories have a typical timing view only, and no layout. These figures
rest on them and are estimates:

* timing of the paths into and out of the memories inside each slice, which
  carry a derate of 0.90 early and 1.10 late in place of a slow and a fast
  view
* the power on the workload, which takes the memories' stated power
* the IR drop of both levels, which takes 6 mW for each 256x128 memory and
  2 mW for each 128x64 memory
* DRC and LVS, which see each memory as an empty cell

Every slice port is registered inside the slice, so the arcs of the slice's
and the top's timing views do not pass through a memory.

Revisions
---------

==========  ==============================  ===========  =====================
revision    encoder                         stepping     layout
==========  ==============================  ===========  =====================
A           base of every channel is pixel  none         frozen, the start of
            0's value                                    both ECOs
A1          as revision A, with the mends   first        ECO on revision A
            of the specification (Revision
            A1)
B           also tries the block minimum    later        ECO on revision A's
            as a channel's base, enabled                 slice and revision
            by CTRL bit 1 (``MIN_BASE``),                A1's top
            with the same mends
==========  ==============================  ===========  =====================

Revision A is not handed off. Its frozen RTL stops a slice for good when a
load waits behind a request that waits at the head for cleaning, and its
core ports can take and lose a request as ``rst_n`` takes hold. Revisions
A1 and B have the mends. Revisions A1 and B have the same top and differ in
the slices alone, in the same outline and pins. ``make compare-abstracts`` compares the two
revisions' slice abstracts pin for pin. It passes only if the macro's size and class, every pin's
direction, use, layers and shapes in the LEF, and the pin lists of the three
Liberty views match. It also tabulates, for each bus, how far the setup,
hold and clock-to-output times moved (read at 20 ps transitions and 5 fF),
and a timing change alone does not fail it.

In revision A1, CTRL bit 1 is stored and read back and has no effect, and
every compressed block's header has its base select bits (51:48) at 0. In
revision B a block written with the bit set can carry base select bits of
1, which only a decoder of revision B reads correctly. The display engine,
which scans these surfaces out directly, has not approved that header, so
software must keep CTRL bit 1 at 0 while the block writes any surface
that the display engine will scan out.

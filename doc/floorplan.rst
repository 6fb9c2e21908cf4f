Veldt-LSU floorplan
===================

Veldt-LSU is laid out as eight copies of one hardened slice in two rows of
four, with the top's own logic in a horizontal spine between the rows. The
north row holds slices 0 to 3 in orientation R0 and the south row slices 4
to 7 in orientation MX, so that every slice has its pin edge on the spine.
The numbers below are set in ``flow/settings.tcl`` and held by
``scripts/check_floorplan.tcl``.

Slice outline
-------------

The outline follows from the slice's synthesis at the specification's
utilization of 43%, counted as standard-cell area over the core area less
the memories, at global placement before repair. The height is held at
112.05 um (415 rows), which takes a bank and a 128x64 array stacked
(105.6 um) with a band of rows above them. The rest of the area goes into
the width, which also lengthens the pin edge. The outline below was set
from the frozen RTL (``PIXELS_PER_CYCLE`` = 4) and stays fixed from the
RTL freeze on.

====================================================  ====================
item                                                  value
====================================================  ====================
cells after synthesis (``PIXELS_PER_CYCLE`` = 4)      50,909
area after synthesis, memories included               11,689.9 um2
memories (2 x 1,404.5 and 2 x 361.2 um2)              3,531.1 um2
standard cells after scan swap and taps, as placed    9,335 um2
core area less memories                               21,711 um2
core area (rows from 0.27 to 111.78 um)               25,242 um2
height                                                112.05 um
width (4,192 sites)                                   226.368 um
utilization                                           43.0%
====================================================  ====================

The scan swap adds 0.073 um2 to each flop (SDFHx1 against DFFHQNx1) and the
taps another 80 um2. The slice has about 1.9 times the planned 26,000
cells, so the outline is wider than the 160 um first estimated. Later
changes to the RTL move the utilization in the same outline.

Slice memories
--------------

Both banks stand on the spine edge, one in each corner, and each 128x64
array stands above its bank against the same side edge. The memories'
pins are on one edge, so the west column is mirrored (MY) and the east
column is not (R0), which turns every pin edge towards the logic between
them. A gap of 1.152 um (24 M4 track pitches) separates each array from its
bank. Where the two abut, the bank's top pin (its clock) lies within a
spacing of the array's edge and cannot be reached cleanly, and a gap of a
whole number of track pitches keeps the array's M4 pins on tracks.

==================  ===================  ======  ===========================
instance            master               orient  lower left (um)
==================  ===================  ======  ===========================
first bank          ``fakeram_256x128``  MY      (0, 0)
second bank         ``fakeram_256x128``  R0      (209.648, 0)
metadata array      ``fakeram7_128x64``  MY      (0, 85.152)
tag array           ``fakeram7_128x64``  R0      (209.648, 85.152)
==================  ===================  ======  ===========================

The banks and arrays are found by master and taken in the order of their
instance names. Rows keep a halo of 2 um from every memory.

Slice pins
----------

Every signal pin lies on the spine edge (south in R0), on M3 or M5. The
pins use the stretch between the two banks, from 18.72 um to 207.648 um,
because the banks block M1 to M4 at the corners. The stretch is shared out
among the interfaces in proportion to their pin counts and in the order of
the top's spine, from west to east:

#. configuration and flush
#. reset and slice number
#. request
#. response
#. clock
#. L2 read request
#. L2 read data
#. L2 write completion
#. L2 write
#. scan

The rows stop one row (0.27 um) short of the spine edge and of the far
edge, so that no rail, strap or via stack of the power grid reaches either
edge. The spine's wires meet the pins there, and in the south row the far
edge is the die's edge. The memories still stand on the spine edge, below
the lowest row.

Slice power and taps
--------------------

=========  ======  =========  =========  ==========  ==========================
layer      use     width      pitch      offset      note
=========  ======  =========  =========  ==========  ==========================
M1, M2     rails   0.018      0.54       0           along the rows
M5         straps  0.12       5.4        1.0         joins the memories' M4 bars
M6         straps  0.288      5.4        0.513       the slice's supply pins
=========  ======  =========  =========  ==========  ==========================

Each M5 pair is 0.312 um wide. Its offset keeps every pair at least 0.4 um
from the memories' side edges, where a strap that straddles the edge would
lose its vias to the memory's M4 bars. A tap cell stands every 20 um along
each row, and an end cap at each end, so every cell lies well within the
kit's 30 um of a tap. The slice routes on M1 to M6 (signals from M2, clocks
from M4).

Top outline
-----------

===========================================  =================================
item                                         value
===========================================  =================================
slice (width x height)                       226.368 x 112.05 um
channel between slices                       10.368 um
slice pitch                                  236.736 um
spine                                        89.91 um (333 rows)
die                                          936.576 x 314.01 um
north row (slices 0 to 3), lower left y      201.96 um, R0
south row (slices 4 to 7), lower left y      0, MX
slice ``k`` lower left x                     236.736 x (k mod 4) um
keep-out                                     20 x 20 um, lower left
                                             (398.288, 147.005) um
===========================================  =================================

The die is four slice widths and three channels wide and two slice heights
and the spine high. The channel is the least width over 10 um that makes
the slice pitch a whole number of 0.576 um, the common multiple of the M3
and M5 track pitches (0.144 um) and the M7 track pitch (0.064 um). Every
slice's pins therefore land on the top's tracks, and the M7 straps can
divide the pitch exactly.

Rows exist in the spine alone, so the channels hold no short row that would
lack a tap. The keep-out is centred 60 um west of the die's vertical centre
line on the spine's centre line. It is a placement blockage with routing
blockages on M1 to M4, and the rows that cross it are cut at its edges.

Top power
---------

The spine has the slice's rails and straps on M1, M2, M5 and M6. M7 VDD and
VSS straps, 0.544 um wide with 0.096 um between them, cross the whole die
at a pitch of 8.768 um, which divides the slice pitch 27 times. Every slice
therefore sees its M6 straps crossed by M7 at the same places, and the top
joins them there with M6 to M7 vias at a cut pitch of 0.34 by 0.08 um. The
M7 straps are the block's supply pins. The top routes on M1 to M7.

The slice's own sign-off run feeds its supplies at these crossings alone,
26 straps of each net over the 21 M6 pins of each net, so that its IR drop
includes the drop along M6 between them. ``make slice-sources`` writes the
points into ``signoff/lsu_slice.sources.toml`` with
``scripts/slice_sources.py``, from the top's power grid and the slice's
LEF, and stops if two slices see different crossings.

The chip feeds the block from M8 straps at a 20 um pitch for each net, so
the top's own sign-off run feeds its supplies only where those would cross
its M7 straps. The block has no M8, and the chip's straps are placed by
assumption: horizontal, VDD 5 um above each multiple of 20 um from the
die's lower edge and VSS 10 um above VDD. That gives 16 VDD and 15 VSS
heights over each of the 107 M7 straps of a net (1,712 and 1,605 points).
``make top-sources`` writes them into ``signoff/veldt_lsu.sources.toml``
with ``scripts/top_sources.py``, from the top's power grid.

Top pins
--------

=============================  =========  ==================================
ports                          layer      place
=============================  =========  ==================================
``core<i>_*``                  M7         north edge, quarter ``i`` from west
``l2_rd_*``                    M7         south edge, 150 um west of the
                                          centre channel
``clk``, ``rst_n``             M7         south edge, in the centre channel
``l2_wr_*``                    M7         south edge, 150 um east of the
                                          centre channel
``reg_*``                      M4, M6     west edge, within the spine
``scan_*``                     M4, M6     east edge, within the spine
=============================  =========  ==================================

North and south pins stand over the slices, where the pin placer sees no
free slots, so the floorplan script spaces them out itself on M7 tracks and
keeps them 0.2 um clear of the M7 straps.

The west and east pins stand where the pin placer put them at release 1.0,
at least 0.19 um clear of the M6 strap pairs that cross the spine. Their
places are frozen in ``flow/top_side_pins.tcl``, which ``make top-side-pins``
writes with ``scripts/top_side_pins.py`` from that release's floorplan DEF
(``RELEASE_TOP_DEF``). The generator stops if a side pin is off its edge,
another port stands on the west or east edge, or either edge has none. The
floorplan script makes each pin's shape in the database from the table,
because ``place_pin`` rounds a shape to an even number of database units and
would make the 69 nm M6 pins 1 nm longer, which moves the whole placement.
The script stops unless every port of the top is placed exactly once, and
the floorplan check holds each west and east pin to its layer and centre in
the table.

Scan chains
-----------

The floorplan swaps every DFFHQN flop for the SDFH flop of the same drive.
The scan enable of each flop is ``scan_en``. After the first global
placement the flops are stitched by location and placement runs once more.
The slice's flops are cut into four strips by x, one a chain, and each
strip is walked in 5 um bands, back and forth. The top's flops are cut into
four columns by x and each column into a north and a south half. Top chain
``k`` runs from ``scan_in[k]`` through slice ``k``'s chains 0 to 3 in
order, as the RTL joins them, then through the half of the top's flops in
front of slice ``k``, and ends at ``scan_out[k]``. The layout adds only the
top's flops, so the slice's pins stay where the RTL puts them and the
netlist proves equal to it at every slice pin. No chain ends on the first stage of a synchronizer. Every
SDFH flop has only an inverted output, so each chain inverts at every flop.

Once the clock tree is built, each level stitches its chains again over the
same strips and halves, with the flops of one leaf of the tree next to each
other and the leaves in a serpentine of their centres. A link between two
flops of one leaf sees no skew, so the shift paths need few hold buffers.
Each chain starts behind its scan input's port buffer and ends in its scan
output's port buffer. At the top the flops of ``clk`` come first and those
of ``reg_clk`` last. In ``shift`` both clocks run from one source, but
``reg_clk``'s tree is about 500 ps shorter, so a link from a ``reg_clk``
flop to a ``clk`` flop would miss hold by that much, and one from ``clk``
to ``reg_clk`` keeps it.
In the slice this cut the scan inputs that miss an 8 ps hold margin at FF
from 3,813 to 120.

Placement and repair
--------------------

Each level is placed timing-driven at a target density of 0.60 (slice) or
0.55 (top), stitched and placed again. The case analysis on ``scan_en`` is
then lifted while every input and output port gets a buffer of its own and
``repair_design`` builds the buffer tree of the scan enable and buffers the
scan inputs, and set again for ``repair_timing``,
which repairs setup at SS with a margin of 20 ps for the clock tree and the
routes to come. The flops, clock gates, buffers and inverters are held to
LVT by the cells left out, so SLVT serves logic alone. Each stage that
repairs counts the Vt mix and stops when SLVT passes 28% of the cells, fill
and taps aside, or when a flop, clock gate or buffer is SLVT.

Spine placement
---------------

The spine's units are placed by the timing-driven placer, with no region
or fence. In the routed top of ``pass-8`` their flops stand as below (x of
the middle 90% of each unit's flops). Slice ``k`` starts at 236.736 x ``k``
um, and its response pins lie 62 to 87 um into it.

========================  ================================  ===============
unit                      x of its flops (um)               place
========================  ================================  ===============
``rsp_column`` 0          120 to 158                        at slices 0, 4
``rsp_column`` 1          299 to 326                        at slices 1, 5
``rsp_column`` 2          532 to 559                        at slices 2, 6
``rsp_column`` 3          768 to 796                        at slices 3, 7
``rsp_egress`` 0 to 3     428 to 485, 463 to 488, 502 to    near the centre
                          524, 523 to 630                   (468 um)
``core_ingress`` 0 to 3   247 to 343, 307 to 388, 356 to    between the
                          440, 440 to 563                   core's quarter
                                                            and the centre
``req_column`` 0 to 3     221 to 374, 293 to 368, 363 to    near the centre
                          455, 373 to 449
``l2_arbiter``            332 to 506, south half            near the centre
``reg_port``              0 to 187                          west end
========================  ================================  ===============

Each response column takes its two slices' response buses and stands at
them. Each egress takes all four columns' buses and drives one core's
response port, and the centre keeps the four buses short, which outweighs
the one port bus at the edge.

The top's worst setup path at sign-off (+5.0 ps, ``func`` at SS, in
``pass-8``) runs from ``u_rsp_column3.g_side[1].u_buffer.main_valid`` to
the enable of ``u_rsp_column0.g_side[1].u_buffer.u_main_gate``. It crosses
the spine because the grant from a core egress back to a response column
is combinational (Veldt-LSU specification, Departures from the plan):

#. The valid of column 3's skid buffer for slice 7, with the decoded core,
   is that column's request on the core's egress arbiter.
#. In round-robin order the arbiter grants column 0 only when no column
   ranked ahead of it requests, so column 0's grant depends on column 3's
   request (and on columns 1 and 2).
#. The grant returns to column 0 as ``taken``, which makes the selected
   skid buffer's output ready, and that its ``main_load``, the enable of
   the clock gate of its main data register.

So every column's request reaches every other column's clock-gate enables
within a cycle through the four egress arbiters. On the flow's extraction
at SS the path leaves the flop at x 700 um, passes the arbiter logic at
435 to 483 um and ends at the clock gate at 217 um. Of its 599 ps from
clock to enable, 65 ps is the flop and about 210 ps the five repeaters and
the wires over those 480 um. The end is a clock gate because a gate stands
at the head of its own branch of the tree. It is clocked 197 ps before the
launching flop, and its enable needs 88 ps of setup.

The placement follows the data flow here. The loop is as long as the
distance between the columns, and the columns stand at their slices, so an
arbiter anywhere between them leaves it as long. The placer already draws
the loop's ends inwards: column 3's ``main_valid`` stands 68 um west of
the rest of its column, and column 0's clock gate 60 um east of its
registers. No placement change is made. Only a registered grant would
shorten the path.

Clock trees
-----------

The slice's tree is built with its skew bounded to 30 ps, so that the
builder spends no skew on timing, and with clock wires estimated on M5,
where they are routed (M4 to M6 in the slice, M4 to M7 at the top). The
four memories leave the clock net while the tree is built, because the
builder would give them a tree of their own clocked well before their
registers. Each then takes a BUFx4 of its own, 3 um from its clock pin, on
the net that drives the nearest leaf buffer, so that it is clocked with the
registers and its 25 fF clock pin stays off the leaf.

The top's tree is built to the latency that the slices' views give their
clock pins, so that the top's registers are clocked with the slices'
registers and not with their pins.

After the tree the constraints are read again with ``clock_tree_built``
set, so that the port budgets follow the tree, and setup is repaired at SS
and hold at FF with a margin of 8 ps, both in one session with the two
corners loaded.

Routing and finish
------------------

Global routing keeps a quarter of each layer's tracks free and stops the
stage on any overflow, leaving its congestion report. Setup and hold are
repaired on the global routes, and the detailed router routes the slice on
M1 to M6 and the top on M1 to M7. The routed design is then repaired on
extracted wires with margins of 5 ps (25 ps of setup at the top, whose
port paths sign-off read 22 ps worse than the repair did), the changes
routed and extracted again. Every gap in the rows is filled with LVT or SLVT filler cells,
and the top then ends in a routed ECO (section Routed ECO). The
GDS is merged from the DEF with the platform's layer map and the cells' own
layouts. Pin shapes are also drawn on their metal layer, so that the top's
wires meet a slice's pins in the GDS. The memories have no layout and stay
empty cells.

Cell growth
-----------

The top grows from 27,644 cells after synthesis to 66,626 routed, taps and
fill aside, and the slice from 50,905 to 61,007 (run record Cell growth).
At the top the repeaters on the spine's buses to the slices and on the core
ports take 15,437 cells, the clock tree 591 and hold buffers 12,209. Most
hold buffers are put in on the global routes, where the top's clock wires
read up to 122 ps later than once extracted, and most of those are not
needed on the routed top. The slices' views give the tree builder the
metadata array's clock pin, 45 ps later at SS than the mean of the slice's
registers, so the slices' registers are clocked 34 to 49 ps before the
top's at SS and their outputs take hold buffers at FF. Every change tried
at the slices' clock pins cost the response columns' loop (Spine
placement) more setup slack than it has. The top's hold is therefore
repaired on extracted wires alone: on the RTL frozen again, with the pins
frozen and the clock gate step, that top had 65,948 routed cells against
70,980 with the hold repair on global routes, and passed the slack check
(+2.6 ps setup at SS, +4.3 ps hold at FF) where the other missed both
(run record Ninth pass).

Clock gates on port paths
-------------------------

A clock gate is clocked 110 to 175 ps ahead of the mean register arrival,
from which the port budgets count, so an input that reaches a gate's
enable (a core's request valid into its ingress gates, a slice's request
valid into its request gates) has that much less of the cycle, and its path
is mostly wire. After the tree and the first setup repair, every clock gate
whose enable is still short of the level's setup margin (20 ps) gets
BUFx4 buffers ahead of its clock pin (``flow/gate_clock.tcl``), each of
which clocks the gate and its registers about 28 ps later at SS. Setup is
repaired again, and the hold repair follows. The RTL frozen again moved a
slice's request enable behind a load's hold on the drain, and its
``req_valid`` into ``u_request`` missed by 4.2 ps in the flow on the frozen
pins; the top's ``core3_req_valid`` into ``u_ingress3`` missed by 45.1 ps
in the sign-off command's slack check.

The gate's registers are port registers, which sign-off keeps within
45.45 ps (5% of the period) of their mean arrival, so the buffers are
bounded at each level (``slice_gate_clock_buffers``,
``top_gate_clock_buffers`` in ``flow/settings.tcl``). With two at the
slice, ``u_request``'s registers lay 51.7 ps from the mean; the slice takes
one. At the top, three left the ingress and egress registers of cores 0 and
3 about 55 ps from the mean on the routed database (an own reading in the
timer with the routed parasitics at SS, gates left out), with their gate
enables 29 to 45 ps above zero; the top takes two.

Two ways of giving the gates more time without moving their registers were
tried on the ninth pass's placed top and not kept (run record Tenth pass):

* Splitting each port unit's gate into copies of 16 registers each, placed
  among them, before the tree. The tree then clocked each copy about 26 ps
  ahead of its registers in place of 87 ps, and all of the clock's
  registers lay within 33 ps of their mean (631 to 691 ps, mean 659). But
  the enable, now driving 9 to 13 copies, lost about 48 ps to its new
  repeaters, and the worst enable (from ``core0_rsp_ready`` into
  ``u_egress0``) stood at -72 ps after the tree, against -29 ps with three
  buffers ahead of the whole gate (both read in the timer at SS from
  placement parasitics).
* Keeping each core's ingress and egress units in the spine's north half
  under that core's pins. The port paths shortened, but the request
  crossbar's paths from an ingress to every request column then missed by
  up to 685 ps at placement, against +5.6 ps with free placement: an
  ingress feeds all four columns, which stand near the middle.

The port paths of cores 0 and 3 are long because those cores' pins lie at
the die's ends, up to 460 um from the middle of the spine where their
units serve all four columns.

The routed ECO (section Routed ECO) gives back one buffer of each such gate
once the wires are extracted.

Routed ECO
----------

The top ends in a routed ECO (``flow/eco_routed.tcl``), scripted as three
make stages on the filled database: a round at SS (setup, then hold), a
hold round at FF and a last round at SS. Each round reads the wires from OpenROAD's
extraction of the round before (``flow/extract.tcl``, the kit's rules and
via resistances), repairs the misses and the endpoints inside its margin
(6 ps of setup, 3 ps of hold), and routes again only the nets it changed;
a round with nothing to repair keeps the database whole. The outline, pins,
slices, power grid, taps, clock tree and all other wires stay. Three
findings shaped it:

* The place-and-route session's own extraction, on which the routed repair
  judges, read revision B's top 30 ps better than the sign-off command on a
  path of ten buffered M5 and M6 nets (``u_l2_arbiter.read_data[4]`` to
  ``u_slice3/l2_rd_rsp_data[4]``: +26.2 ps against -3.7 ps). The same
  database read with OpenROAD's extraction gave -3.9 ps, and a register of
  the clock gates' enables read 31.6 ps there as in the sign-off command.
  Options of the session's extractor (merged resistors, coupling threshold,
  context depth) did not close the gap, and LEF resistances overshot it.
* With the slow and fast corners in one session, the port budgets counted
  from a register chosen for the other corner: ``core3_rsp_data[95]`` read
  -34.3 ps with both corners and -3.6 ps with the slow corner alone. Each
  round therefore loads one corner, as the sign-off command does.
* The timer of the place-and-route session counts an output's budget from
  the reference register's early clock arrival, and the sign-off command
  from its late one, so outputs read about 41 ps worse in the flow
  (``core3_rsp_data[95]``: -3.6 ps against +37.7 ps at sign-off on the
  tenth pass's top). The setup rounds therefore also strengthen a few
  output paths that sign-off passes; that costs a few resized cells.

At revision A's top the first round also gives back clock gate buffers.
The clock gate step counts a gate's enable slack on placement estimates,
which read the port paths into the gates 30 ps and more short of the
extracted wires, so six gates of the ingress and egress units of cores 0
and 3 took two buffers, and their registers lay up to 46.7 ps after the
mean clock arrival (run record Tenth pass; limit 45.45 ps). Each such gate
in the units that hold the port registers (``eco_gate_units``) gives back
the buffer beside its clock pin (28 to 34 ps), unless its enable would then
lack more than 10 ps, which the setup repair in the same round wins back:
an enable's slew sets the gate's setup time (90 ps at ``u_egress0``'s spare
gate, driven by an AO21x2), and a stronger driver shortens both. Gates
elsewhere keep their buffers, since giving them back only moves the mean
arrival earlier: a trial that also gave back the response columns' five
buffers left the mean 4 ps earlier and ``u_egress0``'s spare registers,
whose gate kept both buffers there, 54 ps after it.

On the tenth pass's routed top, read at SS with the slow corner alone on
OpenROAD's extraction, the ECO gave back all six buffers; the enables kept
13.1 ps (``u_egress0``'s spare gate) and more, the latest ingress or egress
register lay 27.1 ps after the mean of the clock's 8,779 registers against
50.0 ps before (the sign-off command read 46.7 ps on that database), the
hold round found nothing to repair, and OpenSTA, read in OpenROAD from the
DEF and the extraction at each corner alone, gave +9.8 ps of setup at SS
and +2.6 ps of hold at FF (run record Eleventh pass). The session's own
timer is not the judge of the ECO's last figures: after eight hold buffers
on revision B's top it read one end 9.2 ps short of hold where OpenSTA read
+4.6 ps.

Slice views
-----------

The slice's Liberty views at SS, TT and FF and its abstract LEF are written
from the routed and extracted slice, each corner in a session of its own,
and from a copy of the constraints without ``set_driving_cell``, which
would otherwise count into every arc. The top is floorplanned, placed and
timed with these views.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF and
``flow/settings.tcl`` and reports each item below. ``make
ci-check-floorplan`` runs it on the slice and ``make check-floorplan-top``
on the top. ``make check-floorplan-bad`` runs it on a small slice in
``tests/cases/floorplan_bad`` that breaks every slice target, and passes
only if the check fails there. ``make check-floorplan-routed`` runs it on
the routed DEFs of both levels, where it also follows every signal wire.
``make check-floorplan-routed-bad`` adds an M7 wire to a copy of the
routed slice and an M2 wire across the keep-out to a copy of the routed
top (``scripts/routed_bad_def.py``), judges the routed top against the
reverse clock order of its chains, and passes only if all three fail.

===================  =======  =================================================
item                 level    target
===================  =======  =================================================
utilization          slice    43% within one point, counted before repair from
                              the power grid stage's DEF
pin side             slice    every signal pin on the spine edge, on M3 or M5
pin order            slice    interfaces in the order above
memories             slice    banks MY west and R0 east on the spine edge,
                              arrays above them
slice rows           top      slices 0 to 3 R0 north, 4 to 7 MX south
channels             top      at most 12 um
keep-out             top      a 20 x 20 um placement blockage in place, with
                              M1 to M4 routing blockages, no cell centre and
                              no supply shape on M1 to M4 inside
pin sides            top      each port group on its edge and stretch
scan chains          both     4 chains in the slice, 8 at the top through
                              their slices, every scan flop on a chain, and
                              no chain passing from a ``reg_clk`` flop to a
                              ``clk`` flop
routing layers       both     settings and pins up to M6 in the slice and M7
                              at the top
Vt mix               both     SLVT at most 28% of cells, fill and taps aside,
                              no SLVT flop or clock gate
routed layers        both     on a routed DEF, no signal wire above M6 in the
                              slice or above M7 at the top
routed keep-out      top      on a routed DEF, no wire segment on M1 to M4
                              across the keep-out and no cell overlapping it
settings             both     channel, keep-out and layers as above
===================  =======  =================================================

Cells are not legal after global placement, so the keep-out counts a cell
as inside when its centre is. The placement stages legalize once at their
end, because repair buffers of the timing-driven placer can otherwise land
in a blockage.

Revision A1
-----------

Revision A1 is laid out as ECOs on revision A's databases, which make
rebuilds from the frozen RTL and scripts, in ``build/a1/``.

The slice is revision B's slice ECO on revision A1's netlist: revision A's
power grid stage keeps outline, rows, pins, memories, taps and grid, the
ECO builds the new netlist's cells and nets, and revision A's placement,
clock tree, routing, fill and view stages run in ``build/a1/lsu_slice``.
The netlist differs from revision A's by the slice's mend, and places at
43.7% of the core less memories against revision A's 43.4%.

The top is a cell ECO on revision A's final top (``flow/eco_ports.tcl``),
because a new run of revision A's top stages on revision A1's netlist
missed the port-register skew: its egress 0 clock gates kept both their
buffers and their registers lay 50.2 ps after the mean clock arrival
(limit 45.45 ps). The ECO keeps revision A's places, clock tree and wires,
and adds the mends in cells:

=====================================  ======================================
mend                                   cells
=====================================  ======================================
core port ready in the first cycle     an AND of the port's ready and the
of the synchronized reset              synchronized reset before the ready's
                                       port buffer, each core
core port valid likewise               an AND after the valid's port buffer,
                                       so every load sees the gated valid,
                                       each core
the synchronized reset at the ports    a line of BUFx12f from the
                                       synchronizer's last flop, one every
                                       120 um, and an INVx8 beside the port,
                                       each core
register port request gate             an AND of the raised request and the
                                       inverted request level in place of
                                       the AO21 that also took the reset
=====================================  ======================================

The reset takes a line of its own, because the synchronizer's last flop
stands beside ``rst_n`` at the middle of the south edge, has only a weak
inverted output, and drives the reset tree of the top's registers, whose
leaves arrive too late for a port path. Taken from the tree beside each
port, the reset missed setup by 148 ps, and through one inverter on the
flop for each port by 27 ps, the flop's output then having a slew of
244 ps. Only the new nets and the nets of moved cells are routed. The three
rounds of section Routed ECO follow on the ECO's extraction, without the
clock gate give-back. Revision B's top is revision B's top ECO started from
revision A1's final top.

Revision B
----------

Revision B changes the slice's netlist and nothing else. Both levels are
laid out as ECOs on revision A's databases, which make rebuilds from the
frozen RTL and scripts, so revision B's results live in ``build/revb/``
beside revision A's.

Revision B's slice starts from revision A's power grid stage
(``build/lsu_slice/2_pdn.odb``), in which every standard cell is still
unplaced. The ECO keeps everything that is placed there and builds the rest
again.

==============================================  ===================================
item                                            revision B
==============================================  ===================================
die, core, rows and tracks                      kept
pins (shapes, layers, edge and order)           kept
memories (places, orientation, status)          kept
taps and end caps                               kept
power grid (rails, straps, memory connections)  kept
standard cells and signal nets                  revision B's synthesized netlist
scan swap and chains                            rebuilt as in revision A
clock tree, repair, routing, fill               rebuilt
GDS, LEF and Liberty at SS, TT and FF           rebuilt
==============================================  ===================================

``flow/eco_netlist.tcl`` links revision B's synthesized netlist and writes
it out as a list of cells and nets, because a session holds one design.
``flow/eco_slice.tcl`` reads revision A's database, removes its standard
cells and signal nets, builds revision B's cells and nets from the list,
and swaps in the scan flops. It compares every kept item (67,385 of them,
counting each pin shape, tap and grid shape) before and after, and stops
if one has changed. From there revision A's own placement, clock tree,
routing, fill and view scripts run unchanged in ``build/revb/lsu_slice``.
Run on revision A's own netlist, the ECO gives the same lines of DEF as
revision A's power grid stage, in another order. The cells are then placed
in that order, so the layout differs from revision A's, but it closes as
well: the sign-off command's slack check read 39.1 ps of setup at SS and
6.5 ps of hold at FF.

The clock tree stage is revision A's (``flow/slice_cts.tcl``), with its
step that moves clock gates later (Clock gates on port paths). Revision B's
request enable reaches its clock gate through one gate more than revision
A's, and a first run of the ECO's tree, with the step after the repair,
gave the figures below.

=====================  =======  =================  ============
clock gate             buffers  enable slack (ps)  after (ps)
=====================  =======  =================  ============
``u_request`` main     3        -38.1              40.8
``u_request`` spare    2        -7.6               37.9
``u_write`` main       2        -16.5              28.0
``u_write`` spare      2        -17.2              37.9
``u_response`` (3)     1 each   8.8 to 17.0        32.2 to 38.6
=====================  =======  =================  ============

Revision B's utilization is measured as revision A's is, on the ECO's own
database. It is 43.8%, well short of the 46% that the statement of work
expects, because the patch adds 1.8% to the synthesized cells and 1.4% to
their area.

=============================================  ===========  ===========
item                                           revision A   revision B
=============================================  ===========  ===========
cells after synthesis                          50,909       51,829
registers                                      13,797       14,003
area after synthesis, memories included (um2)  11,689.9     11,856.5
standard cells after scan swap and taps (um2)  9,335        9,517
utilization (core less memories, 21,711 um2)   43.0%        43.8%
cells at the end, fill and taps aside          61,007       64,507
=============================================  ===========  ===========

The revision B figures come from the ECO run on the patched netlist
(``make revb-slice-final``). Its flow timing was 33.5 ps of setup at SS and
8.8 ps of hold at FF, and the router left no violation. The sign-off
command's slack check on it (``--only lock,frozen,placement,slack``) gave
39.9 ps of setup at SS and 9.2 ps of hold at FF in both modes, and the
paths through the memories rest on their typical-only views, so they are
estimates. ``make revb-check-floorplan`` holds the placed and routed slice
to the floorplan and scan targets, with its utilization counted from the
ECO's power grid stage DEF.

Revision B's top starts from revision A1's final top
(``build/a1/veldt_lsu/6_final.odb``) with revision B's slice views: the
slice's abstract is the same as revision A's, byte for byte, so only the
slices' Liberty is new. The routed repair of the routing stage runs first on both
corners (``flow/eco_top.tcl``, with the hook), since the new views cost
most at hold: the response columns' registers that capture the slices'
``rsp_data`` missed by up to 75.3 ps at SS and 61.2 ps at FF. The three
rounds of section Routed ECO follow, without the clock gate give-back. A
trial that left that hold to the ECO's fast round, with the hold repair's
default padding of ends that meet hold narrowly, put in 8,600 buffers
there; a second, after the routed repair, put in 6,766 for nine ends that
missed by 0.4 ps at most, and the top then missed setup by 79.8 ps. The
ECO's hold repair therefore pads only the ends that miss its margin. The tenth pass's revision B top, repaired by the routed
repair alone, read +26.2 ps of setup and +10.0 ps of hold in the flow and
-3.7 ps and -0.5 ps in the sign-off command.
The top's GDS is merged with revision B's slice GDS.

Each level has its own sign-off configuration, ``signoff/lsu_slice_revb.toml``
and ``signoff/veldt_lsu_revb.toml``, with revision A's limits and supply
feed points and a ``[frozen]`` table whose start is revision A's final DEF.
The slice keeps its ports, pin shapes, pin order and outline. The top also
keeps its logic and clock tree, which the sign-off command's frozen check
found unchanged on the first top ECO. The repair moved 16 neighbouring
cells while it legalized its own, and the fill is placed again, so the
top's netlist, placement and base layers are not held.

Top side pins
=============

``top-side-pins`` rebuilt revision A's top from synthesis to GDS with
``make top-final THREADS=4`` once its west and east pins were placed from
the frozen table, to see whether the frozen pins give release 1.0's layout.
The slice was release 1.0's routed slice and views, copied with their dates
so that only the top was built again. The reference was the top of release
1.0 (commit ``f5095ad``) built from a clean checkout, whose layouts equal
the signed-off ones. The synthesized netlist was the same file as the
reference's.

Cause and fix
-------------

The first run placed the side pins with ``place_pin`` at the table's centres
and sizes. ``place_pin`` gives a shape an even number of database units, so
the 34 M6 pins (27 west, 7 east) came out 70 nm long where the pin placer had
made them 69 nm. The 60 M4 pins matched. Global placement differed at its
first report, and the top ended as another layout of 61,392 cells in place
of 64,121.

.. code-block:: text

   this run     20 |   0.4405 |  2.205460e+06 |   +0.00% |  5.80e-03
   release 1.0  20 |   0.4439 |  2.203027e+06 |   +0.00% |  5.80e-03

Two floorplans carried through placement told the causes apart. Release
1.0's shapes marked as fixed gave release 1.0's placed DEF with only the 94
pins' status changed. Shapes of 70 nm marked as placed gave another
placement. The 1 nm alone moved the whole placement.

The floorplan script therefore makes each side pin's shape in the database
from the table, marked as fixed. ``place_pin`` keeps the north and south
pins, whose shapes have even sizes.

Result
------

The setup and hold figures are the routed ECO's own, on the changed nets'
estimates.

==========================  ===============  ================  ================
item                        release 1.0      ``place_pin``     shapes in the
                                                               database
==========================  ===============  ================  ================
M6 side pins                69 nm, placed    70 nm, fixed      69 nm, fixed
cells after routed ECO      64,121           61,392            64,121
setup at SS, last round     +7.0 ps          +8.3 ps           +7.0 ps
hold at FF, hold round      +4.2 ps          +3.4 ps           +4.2 ps
router violations           0                0                 0
final DEF lines unlike 1.0  none             the whole layout  94, the side
                                                               pins' status
GDS records                 46,188,409       45,264,480,       46,188,409, the
                                             different         same apart from
                                                               dates
==========================  ===============  ================  ================

Every stage's DEF from ``1_floorplan`` to ``6_final`` differs from release
1.0's in the same 94 lines alone, ``+ PLACED`` against ``+ FIXED``, and
``6_final.v`` is the same file. The extracted SPEF files differ in their date
line alone. The comparison was made with these commands, with ``REF`` the
release's build folder of the top.

.. code-block:: text

   md5sum build/veldt_lsu/6_final.def build/veldt_lsu/6_final.odb $REF/6_final.def $REF/6_final.odb
   diff build/veldt_lsu/6_final.def $REF/6_final.def | grep -c '^<'     (94)
   python3 scripts/gds_compare.py build/veldt_lsu/final.gds $REF/final.gds
   gds_compare: 46188409 and 46188409 records, same apart from dates

``6_final.odb`` is 814,105,038 bytes against 814,106,926 and differs. Besides
the status, release 1.0's database keeps the pin placer's regions and
exclusions, which the floorplan no longer sets. A floorplan with release
1.0's shapes marked as placed gave a DEF equal to release 1.0's and a
database 1,921 bytes shorter.

The floorplan check passes on the placed and on the routed top, with 0 of 94
side pins off their frozen place. It fails on a copy of the placed DEF with
``reg_ack`` moved 0.216 um and ``scan_en`` put on M5 (``pin_sides`` and
``frozen_pins``), and on a table without ``reg_ack``. The floorplan script
stops on a table without ``reg_ack`` (2,043 pins for 2,044 ports), with
``clk`` placed twice, or naming a port that the design lacks.

Revision B's top, which is an ECO on revision A's ``6_final.odb``, was
built again from it with release 1.0's revision B slice (``make
revb-top-final THREADS=4``). Its final DEF differs from release 1.0's in the
same 94 status lines alone, its routed netlist is the same file, its
database is 1,888 bytes shorter, and ``scripts/gds_compare.py`` finds its
GDS the same apart from dates (46,382,217 records).

Not run
-------

The sign-off command was not run on either rebuilt top, whose GDS equal
release 1.0's, so nothing shows how it reads the pins' changed status. The
hand-off views were not written again.

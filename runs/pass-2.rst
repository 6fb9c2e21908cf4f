Second pass
===========

``pass-2`` ran the same RTL as ``pass-1`` (``7ce2d992``) with the slice's
rows inset by one row at the top and bottom edges, the top's global routes
at a tenth held back and the north and south pins clear of the M7 straps.
It was the first pass in which the top reached its GDS.

=======================  ===============  ===============
figure                   slice            top
=======================  ===============  ===============
setup at placement       +75.0            +52.2
setup after the tree     +0.2             -52.5
setup on global routes   -29.6            -133.1
setup, routed, repaired  +20.5            +7.9
setup, final (SS)        +17.5            +8.0
hold, final (FF)         +8.0             +11.7
global route overflow    0                0
router violations        0                0
SLVT                     8.6%             6.3%
cells                    60,908           70,603 of its own
=======================  ===============  ===============

The top's hold is read in the two-corner session of its routed repair; the
slice's in a session of FF alone, with the ports' drivers. The floorplan
check passed at both levels on the placed DEF and, for the slice, on the
final DEF after the chains were stitched again.

The top's setup after the tree missed by 52.5 ps on two kinds of path
that are long in the RTL, and the repair on extracted wires closed both:

* From ``u_rsp_column3.g_side[1].u_buffer.main_valid`` to the clock gate
  of ``u_rsp_column0.g_side[0].u_buffer``'s second entry, 14 levels of
  logic across the die. The column's valid goes to the round-robin arbiter
  of every core's ``rsp_egress``, whose grant returns to the column
  unregistered (``column_grant``) and gates the column's skid buffer. The
  clock gate is clocked 165 ps before the launching register and needs
  85 ps of setup.
* From ``core3_req_valid`` to the clock gate of ``u_ingress3.u_buffer``'s
  second entry, where a 350 ps input budget meets a clock gate's early
  clock.

No sign-off was run on ``pass-2``, because ``pass-3`` followed at once.

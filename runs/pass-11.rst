Eleventh pass
=============

``pass-11`` ends both tops in a routed ECO on OpenROAD's extraction
(Veldt-LSU floorplan, section Routed ECO) and runs ``make signoff`` once,
whole, from a clean clone of commit ``52cf89d`` (``build/`` a fresh link),
with ``SIGNOFF_RECORD=1``, six cores for each slice's sign-off run and ten
for each top's, the tops judged one after the other. The RTL is the one
frozen again in the ninth pass (checksum ``90435c39``); the outline and the
pins did not change.

Why the tenth pass's tops missed
--------------------------------

The tenth pass left revision A's top 1.2 ps over the port-register skew
bound and revision B's top 3.7 ps short of setup and 0.5 ps short of hold
(run record Tenth pass). Readings of those routed databases, each in a
session of its own at one corner, found three causes in the flow, not in
the design:

=====================================  ===============  ===============
reading of the same database           flow's reading   sign-off
=====================================  ===============  ===============
revision B, ``u_l2_arbiter.read_data   +26.2 ps         -3.7 ps
[4]`` to ``u_slice3/l2_rd_rsp_data``
(setup, SS), the session's own
extraction
the same, OpenROAD's extraction        -3.9 ps          -3.7 ps
read into the session
revision A, ``core3_rsp_data[95]``     -34.3 ps         +37.7 ps
(output setup, SS), both corners
loaded
the same, the slow corner alone        -3.6 ps          +37.7 ps
revision A, ``u_egress0``'s spare      31.6 ps          31.6 ps
gate enable, slow corner alone,
OpenROAD's extraction
=====================================  ===============  ===============

* The place-and-route session's extraction reads long buffered nets
  faster than OpenROAD's extractor with the kit's rules, on which the
  sign-off command times: totals of capacitance and resistance agree
  within 3%, but the wire delays on the ten nets of that path differ by up
  to 12 ps each. Merged resistors (``-max_res 50``), a coupling threshold
  of 0.1 fF and a context depth of 2 left the reading at +26.2 to +27.1 ps;
  the LEF's resistances gave -18.0 ps elsewhere. The via resistances were
  already in the database.
* With both corners loaded, the port budgets counted from a register
  chosen for the other corner (31 ps off at ``core3_rsp_data[95]``).
* The session's timer counts an output's budget from the reference
  register's early clock arrival, the sign-off command from its late one,
  so outputs read about 41 ps worse in the flow. This is why the flow's
  routed repair built chains of ten buffers on ``core3_rsp_data``; it does
  not cost sign-off.

A fourth difference showed on revision B's trial: after eight hold
buffers had been added near it, the session's timer read
``u_rsp_column3.g_side[1].u_buffer.main_data[76]`` 9.2 ps short of hold at
FF, where OpenSTA on the same DEF and SPEF read +4.6 ps; the gate on that
path (an AO32x1) read 18.7 ps in place of 33.9 ps. The ECO's figures below
are therefore OpenSTA's, read in OpenROAD from the DEF and the extraction,
one corner a session, in the ``func`` mode's constraints.

ECO trials on the tenth pass's databases
----------------------------------------

The rounds ran in scratch folders on the tenth pass's routed tops and
revision B's slice views, with the scripts of commit ``f274071`` (before
its hold margin went from 1 to 3 ps).

Revision A's top: the first round gave back the buffer beside the clock
pin of six gates and resized one cell; the hold round found nothing to
repair; the last round resized 12 cells on the output paths that the
session reads 41 ps too late.

=================================  =======  ===========  ============
gate                               buffer   enable       enable after
                                   (ps)     before (ps)  the ECO (ps)
=================================  =======  ===========  ============
``u_egress0`` main                 34.2     37.4         18.9
``u_egress0`` spare                34.1     31.6         12.9
``u_egress3`` spare                34.4     40.6         21.8
``u_ingress0`` main                28.2     57.2         38.7
``u_ingress0`` spare               28.3     44.4         25.7
``u_ingress3`` main                28.1     43.9         25.5
=================================  =======  ===========  ============

The latest ingress or egress register then lay 27.1 ps after the mean of
the clock's 8,779 registers at SS, against 50.0 ps before (both in the
session's timer; the sign-off command read 46.7 ps before). OpenSTA read
+9.8 ps of setup at SS and +3.3, +6.5 and +2.6 ps of hold at SS, TT and
FF.

Two earlier versions of the round were not kept. Giving back every gate's
second buffer whose enable kept 8 ps moved nine gates, among them the
response columns' five, whose registers are no port registers: the mean
arrival then moved 4 ps earlier, and ``u_egress0``'s spare registers,
whose gate kept both buffers, lay 54.1 ps after it. The same version with
both corners loaded in one session and a hold margin of 4 ps put in 3,638
hold buffers.

Revision B's top, from the trial's revision A top: the routed repair
(``flow/eco_top.tcl``) started at -5.7 ps of setup and -62.8 ps of hold and
put in 1,408 hold buffers and resized 82 cells; the first round resized
five cells for two setup ends, the hold round put in eight buffers for nine
ends, and the last round found nothing to repair. OpenSTA read +6.2 ps of
setup at SS and +19.8, +10.3 and +1.3 ps of hold at SS, TT and FF. A trial
without the routed repair left the hold to the ECO's fast round, whose
hold repair also padded ends that met hold narrowly: it put in 8,600
buffers there. A second, after the routed repair, put in 6,766 buffers for
nine ends and then missed setup by 79.8 ps. The ECO's hold repair now pads
only the ends that miss its margin.

Whole run
---------

``make signoff`` (``scripts/signoff_all.sh``) ran from 15:33 in a clean
clone of ``52cf89d`` with ``build/`` linked to an empty folder. Steps and
their times:

==============================  ======  =====================================
step                            time    result
==============================  ======  =====================================
slice layout, revision A        261 s   PASS
slice layout, revision B        213 s   PASS
top layout with the ECO         938 s   PASS; 6 gate buffers given back, the
                                        hold round put in one buffer
sign-off, slice A               2815 s  SIGNOFF PASS (28 passed)
sign-off, slice B               2676 s  SIGNOFF PASS (29 passed)
revision B top layout           488 s   PASS; routed repair, then the setup
                                        round resized cells for two ends and
                                        the hold round put in 38 buffers
own checks (13)                 --      all PASS: floorplan placed and routed,
                                        flat timing, scan shift, four-state,
                                        stress, revision B's floorplan (44.2%
                                        reported), flat timing, scan shift and
                                        four-state, abstract comparison and
                                        its bad input
sign-off, top A                 7514 s  SIGNOFF FAIL on one item, see below
sign-off, top B                 7512 s  SIGNOFF PASS (30 passed)
==============================  ======  =====================================

Revision A's top passed every check of substance. Its port-register skew
at SS is now 29.2 ps (limit 45.45 ps; the farthest register is now an early
one, ``u_l2_arbiter.write_done_valid[0]`` at 594.1 ps against a mean of
623.3 ps), 18.1 ps at TT and 14.3 ps at FF. Setup is +9.8 ps at SS
(``u_l2_arbiter.read_data[38]`` into ``u_slice3``), output setup +79.2 ps,
hold +3.3, +6.5 and +4.2 ps at SS, TT and FF in both modes, IR drop 0.86%,
296.2 mW, 64,121 placed cells, no router or DRC violation. The sign-off
command failed the clocks check on one item alone: the clone's pending list
still held the row for the skew, which no longer fails.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 5197 s
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row veldt_lsu:clocks:port_skew/func/SS/clk: remove the row
   SIGNOFF FAIL veldt_lsu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The pending list was emptied at ``e49be98`` and pulled into the clone at
17:58, before revision B's top run began; only ``signoff/pending`` changed.
Revision B's top is therefore judged against the emptied list, and
revision A's top needs one more sign-off run on the same build to show
SIGNOFF PASS; that run cannot go beside revision B's (memory).

Release runs of the slices went beside the tops' runs, one at a time, by
the same command as ``make signoff-release`` (3,106 s and 3,056 s):

.. code-block:: text

   SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's top run, against the emptied pending list, had passed its
slack check (36 of 36 items: setup +6.2 ps at SS, hold +19.8, +12.0 and
+3.2 ps at SS, TT and FF in both modes), corners, electrical, parasitics,
power, grid, DRC, clocks (16 of 16, the port-register skew within its
bound), LVS, macros, sdc, IR drop and routing, and ended in 7,512 s:

.. code-block:: text

   SIGNOFF PASS veldt_lsu_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The run's summary: 22 steps passed, 1 failed (``signoff_top``, the stale
pending row).

CI passed 14 of 14 in a fresh clone of ``52cf89d`` with an empty HOME in
21 minutes, beside revision A's top run, and again at ``b0ab308`` (the
records and the emptied pending list) in 18 minutes, beside revision B's.

Weaknesses and not run
----------------------

* The slices' timing views are written from the place-and-route tool's own
  extraction, which read long buffered nets up to 12 ps a net faster than
  OpenROAD's extractor at the top. The paths inside a slice to its pins are
  short, but the views may be a few ps optimistic; the top's sign-off reads
  them as given.
* The routed ECO repairs on the place-and-route session's timer, which
  reads outputs about 41 ps late against the sign-off command and read one
  hold end 13.8 ps worse than OpenSTA after nearby changes; its margins
  (6 ps setup, 3 ps hold) are set from the trials above, and the final
  figures are the sign-off command's alone.
* Revision A's top was not judged again with the emptied pending list, and
  the release runs of both tops were not made in this pass; both were
  made afterwards on the same build (run record Release 1.0).

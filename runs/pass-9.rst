Ninth pass
==========

``pass-9`` took revision A's last RTL changes through both levels again and
built revision B's ECO on them. The RTL is frozen again at commit
``82fc6f9`` (checksum ``90435c39``) with three changes, each with its
failing test or review case: metadata marked dirty only when a block's
code changes (ordering rule 8, tiles run), the open blocks' drain for
interleaved partial stores (``make stress``, 0.690 before), and a load's
hold on a pick's write (review case R3-8). The outline did not change.

Synthesis and placement
-----------------------

===========================  ===============  ===============  ============
figure                       pass-8           revision A       revision B
===========================  ===============  ===============  ============
slice cells, synthesis       50,909           51,100           53,156
slice registers              13,797           13,806           14,012
utilization at placement     43.0%            43.4%            44.2%
slice placed setup, SS       +71.8 ps         +58.2 ps         +40.1 ps
===========================  ===============  ===============  ============

Revision B's utilization is measured as revision A's is, on the ECO's own
database in the frozen outline (Veldt-LSU floorplan, Revision B).

Slice pins moved
----------------

The first rebuild on the new RTL placed the slice's pins again with the pin
placer, which chooses each pin's place in its interface's stretch from the
netlist. The comparison script found the slice abstract changed against
the frozen one:

.. code-block:: text

   compare_abstracts: FAIL, 907 differences
   lef: pin cfg_data[16] shapes differ: 1 only in the base (M3 (25.2, 0.0, 25.218, 0.037)), ...

The pins must stay as frozen, so the floorplan now places every pin from
``flow/slice_pins.tcl``, read off the first freeze's floorplan by
``scripts/slice_pins.py``, and the floorplan check reports
``frozen_pins`` (0 of 1,010 off their place on the frozen floorplan, 907 on
the build that moved them). A ``make signoff`` run started on that build
was stopped for this.

Clock gates on port paths
-------------------------

On the frozen pins the slice's ``req_valid`` into its request clock gate
missed by 4.2 ps in the flow, and the top's slack check had shown
``core3_req_valid`` into ``u_ingress3``'s gates at -45.1 ps. A clock gate is
clocked 110 to 175 ps before the mean arrival that the port budgets count
from. The step that revision B's tree had is now in both levels' clock tree
stage (Veldt-LSU floorplan, Clock gates on port paths): the slice took 8
buffers at 6 gates, the top 41 at 22 gates, and revision B's slice none.

Top hold repair on global routes
--------------------------------

The top was then built twice from the same slice, with and without the
hold repair on global routes (Cell growth run record), and judged with the
sign-off command's slack check:

===========================  =====================  ======================
figure                       hold repair on global  hold repaired on
                             routes                 extracted wires only
===========================  =====================  ======================
routed cells                 70,980                 65,948
flow setup at SS, final      +23.1 ps               +28.9 ps
sign-off setup, func SS      -2.7 ps                +2.6 ps
sign-off hold, func FF       -3.7 ps                +4.3 ps
sign-off setup, func TT      not run to the end     +136.3 ps
===========================  =====================  ======================

The first missed setup in the L2 arbiter's write path and hold at the
ingress 0 spare registers, whose clock gate took three buffers. The flow
now repairs the top's hold on extracted wires alone (Cell growth run
record). The second top's shift mode was still being timed when this
pass was landed.

Sign-off runs
-------------

Whole sign-off runs of both revisions' slices, with ``--record``:

=========================  ==================  ==================
item                       revision A          revision B
=========================  ==================  ==================
setup, SS, both modes      +28.7 ps            +22.7 ps
hold, worst corner         +7.3 ps (FF)        +11.2 ps (FF)
slack                      PASS, 36 of 36      PASS, 36 of 36
clocks                     FAIL, port skew     PASS
                           51.7 ps (45.45)
=========================  ==================  ==================

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 2407 s
         fail port_skew/func/SS/clk: 0.051693 ns (at most 0.04545), u_request.main_data[157]$_DFF_P_/CLK at 0.2909, mean 0.2392; 73 of 1199 port registers over

The clock gate step clocks ``u_request``'s registers two buffers late, and
they are port registers, so the step that mends the gate's setup breaks
the port-register skew. The same holds, by the same reasoning, at the top,
whose ingress and egress gates took up to three buffers in front of the
core ports' registers; the top's clocks check was not run. Revision B's
slice took no such buffer. The next pass needs a fix that keeps both: a
shorter enable path from the port, or a bound on the step from the skew
limit.

Revision A's slice run ended with every other check passing:

.. code-block:: text

   SIGNOFF FAIL lsu_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among them: IR drop 0.74% (VDD) and 0.71% (VSS) at the top's M7 crossings,
power 36.5 mW, mutants 29 of 30 and 20 of 20, coverage, gate-level runs,
DRC (on 56 of 276 windows, no class beyond the stock blocks') and LVS. The
row in ``signoff/pending`` was written after the run began, so its verdict
reads FAIL rather than OPEN. Revision B's slice run, with its ``[frozen]`` table against revision A's
routed slice, signed off:

.. code-block:: text

   SIGNOFF PASS lsu_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with IR drop 0.74% and 0.71%, power 36.4 mW, mutants 29 of 30 and 20 of 20,
52,982 cells in the size check, 49.1% routed utilization, no change of
ports, pins, pin order or outline against revision A, and port-register
skew within its bound, since its tree took no clock gate buffer.

The top's slack check of revision A (the second build above) passed all
36 items: +2.6 ps setup at SS in func and +4.3 ps hold at FF, shift
+4.85 ns setup. Its other checks, and revision B's top, were not run on
this pass's layouts.

The pin-for-pin comparison of the two revisions' slice abstracts passed
(``make compare-abstracts``):

.. code-block:: text

   compare_abstracts: lsu_slice, base build/lsu_slice/views, new build/revb/lsu_slice/views
   
   lef: size 226.368 x 112.05 um, class BLOCK, 1012 and 1012 pins
   liberty SS: 1012 and 1012 pins, 2017 and 2017 timing arcs
   liberty TT: 1012 and 1012 pins, 2017 and 2017 timing arcs
   liberty FF: 1012 and 1012 pins, 2017 and 2017 timing arcs
   
   no pin difference
   
   timing at SS, ps, at the largest change in each bus
   bus                     pins                          setup                           hold          clock to output, late         clock to output, early
                                      base      new     change       base      new     change       base      new     change       base      new     change

A trial after this pass bounded the step to one buffer a gate at the slice
(kept on the branch ``gate1``, not in the flow). The rebuilt slice placed
one buffer at each of six gates (``u_request`` main from -18.9 to +3.7 ps
of enable slack), and the sign-off command's slack check passed 36 of 36
items, with +0.2 ps of setup at SS and +11.8 ps of hold at FF. Its clocks
check had not ended at landing, so the port skew it gives is not known.

Not run
-------

* ``make signoff`` was not run whole in this pass. A first run was started
  from a clone outside the project's folder, where the lock cannot be
  compared, and stopped; a second was stopped when the slice's pins were
  found moved.
* The top's whole sign-off run was not made on this pass's layout.
* The routed pictures in ``runs/`` are still those of the eighth pass.
* Revision B's top was built by its ECO on the second top (with revision
  B's slice views it first read -27.1 ps setup and -44.4 ps hold in the
  flow, and +33.1 ps and +11.4 ps after its repair round) but was not
  judged by the sign-off command.
* The top's port-register skew was not checked; by the reasoning above it
  will miss where the ingress and egress gates took buffers.

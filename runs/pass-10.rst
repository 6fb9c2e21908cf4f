Tenth pass
==========

``pass-10`` bounded the clock gate step by the port-register skew at each
level and ran ``make signoff`` once, whole, from a clean clone of commit
``d08502a`` (``build/`` a fresh link), with ``SIGNOFF_RECORD=1`` and five
cores for each sign-off run. The RTL is the one frozen again in the ninth
pass (checksum ``90435c39``); the outline and the pins did not change.

Clock gates on port paths
-------------------------

The ninth pass left one miss: the slice's port-register skew, 51.7 ps
against 45.45 ps, caused by the two buffers that the clock gate step put
ahead of ``u_request``'s gates (Veldt-LSU floorplan, Clock gates on port
paths). The top, by the same step, had three buffers ahead of the gates of
the ingress and egress units of cores 0 and 3. An own reading of the ninth
pass's routed top in the timer (routed parasitics, SS, the top's own
registers on port paths of ``clk``, gates left out) gave:

=========================  ================  ================  ==========
unit                       registers (ps)    gate enable (ps)  buffers
=========================  ================  ================  ==========
``u_ingress0``, ``3``      671 to 682        +44               3
``u_egress0``              676 to 680        +29 to +35        3
``u_ingress1``, ``2``,     590 to 626        +46 and more      0 or 1
``u_egress1``, ``2``,
``u_l2_arbiter``
=========================  ================  ================  ==========

The port registers' mean lay near 627 ps, so those of cores 0 and 3 stood
about 55 ps from it, over the bound, while their gates' enables had 29 ps
and more to spare. Each buffer moves a gate and its registers about 28 ps.
The step is now bounded by level (``slice_gate_clock_buffers`` 1,
``top_gate_clock_buffers`` 2 in ``flow/settings.tcl``).

Two trials that would have given the gates time without moving their
registers were made on the ninth pass's placed top in scratch folders and
not kept:

* Gate split (a script that copied each port unit's gate before the tree,
  16 registers a copy, the copies placed among their registers: 51 gates,
  502 copies). The tree clocked each copy about 26 ps ahead of its
  registers in place of 87 ps, and the clock's registers lay between 631
  and 691 ps (mean 659). The enable, driving 9 to 13 copies, took two more
  repeater stages (about 48 ps), and the copies kept the whole gate's size
  (ICGx8DC, 85 ps of setup against 46 ps for ICGx3). With the copies made
  ICGx3, the worst enable after the tree (``core0_rsp_ready`` into
  ``u_egress0``) read -72 ps, against -29 ps for three buffers ahead of the
  whole gate, both in the timer at SS on placement parasitics.
* Core-port regions (each core's ingress and egress units kept in the
  spine's north half under its core's pins). The request crossbar's paths
  from an ingress to the request columns then missed by up to 685 ps at
  placement (``u_ingress3.u_buffer.main_data[42]`` to
  ``u_req_column3``), against +5.6 ps worst with free placement, since an
  ingress feeds all four columns near the middle.

With the bounds, the slice took one buffer at six gates (``u_request``
main from -18.9 to +3.7 ps of enable slack in the flow), and the top 31
buffers at 20 gates. The same reading on this pass's routed top gave the
gate enables 37.8 ps and more and the registers of ``clk`` on port paths
within about 40 ps of their mean, before the sign-off command judged it.

The whole run
-------------

``scripts/signoff_all.sh`` ran its steps as below (seconds; steps on one
line ran side by side).

==========================  ========  =====================================
step                        seconds   result
==========================  ========  =====================================
``slice_layout``            240       PASS
``signoff_slice``           2,463     PASS (SIGNOFF PASS, 28 passed)
``revb_slice_layout``       187       PASS
``signoff_slice_revb``      2,745     PASS (SIGNOFF PASS, 29 passed)
``top_layout``              435       PASS
``slice_sources``,          2, 1      PASS
``top_sources``
``revb_top_layout``         78        PASS
``signoff_top``             8,169     FAIL (SIGNOFF FAIL: clocks)
``signoff_top_revb``        1,172     FAIL: killed by the kernel's
                                      out-of-memory killer, no verdict
own checks (14 steps)       3 to 153  13 PASS, ``revb_floorplan`` FAIL
==========================  ========  =====================================

The own checks that passed: routed floorplan checks of both levels and the
placed ones, flat timing and scan shift of both revisions, four-state runs
of both, the stress runs, the pin-for-pin comparison of the two slice
abstracts and its bad-input run. The run ended ``20 passed, 4 failed``,
with the miscount noted below.

``revb_floorplan`` failed on a fault of the check, not of the layout: it
held revision B's utilization (44.2%) to revision A's 43%, where design
review RB-5 has it reported. Every other item passed. The check now
reports revision B's utilization (commit ``2b1050a``, with the make
include in ``53f6a37``); run again on this run's revision B databases, it
gave 0 failed items, placed and routed.

Revision B's top was not judged in the run. Its sign-off run was killed by
the out-of-memory killer after 1,172 s (gate-level runs passed by then),
when two release runs of the slices had been started beside the two top
runs; a second attempt beside revision A's top run was killed the same way
after 2,732 s, with the sign-off command's process at 19.5 GB. A top run
needs about 20 GB, so the tops were run one at a time from then on. The
extra result file of that attempt made the run's closing count read
``-1 of 23 steps left no result``. A third attempt, run alone after the
whole run on the same layout with ``--record``, had not ended at landing
(routing, DRC and IR drop were still running). The checks that had ended
give it SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 4341 s
         fail setup/func/SS: -0.003651 ns (at least 0), u_l2_arbiter.read_data[4]$_DFF_P_/QN to u_slice3/l2_rd_rsp_data[4]; 1 of 21739 endpoints miss, by 0.003651 ns in all
         fail hold/func/FF: -0.000498 ns (at least 0), u_slice3/rsp_data[45] to u_rsp_column3.g_side[0].u_buffer.main_data[45]$_DFF_P_/D; 2 of 21692 endpoints miss, by 0.00074 ns in all
         fail hold/shift/FF: -0.000498 ns (at least 0), u_slice3/rsp_data[45] to u_rsp_column3.g_side[0].u_buffer.main_data[45]$_DFF_P_/D; 2 of 21735 endpoints miss, by 0.00074 ns in all
   FAIL  clocks       15 of 16 items passed, 6461 s
         fail port_skew/func/SS/clk: 0.046654 ns (at most 0.04545), u_ingress3.u_buffer.main_data[169]$_DFF_P_/CLK at 0.6727, mean 0.626; 57 of 2764 port registers over

Revision B's top keeps revision A's tree, so it has the same skew miss.
Its slack misses come with revision B's slice views on the paths between
the L2 arbiter and slice 3 (setup) and from slice 3's response data into
its column (hold). Its ECO read -5.7 ps of setup and -62.8 ps of hold
with the new views and ran a repair round, after which the sign-off
command still reads these few ps. Its other ended checks passed.

Sign-off figures
----------------

===============================  ==============  ==============  ==============
item                             slice, A        slice, B        top, A
===============================  ==============  ==============  ==============
verdict                          SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL
setup, worst, SS                 +0.2 ps         +22.7 ps        +9.8 ps
hold, worst                      +11.8 ps (FF)   +11.2 ps (FF)   +2.4 ps
port-register skew (45.45 ps)    29.7 ps         8.9 ps          46.7 ps, miss
IR drop                          0.74%           0.74%           0.86%
power                            36.4 mW         36.4 mW         296.2 mW
mutants, general and control     29 of 30,       29 of 30,       28 of 30,
                                 20 of 20        20 of 20        16 of 20
cells (synthesis)                51,096          53,152          27,644
===============================  ==============  ==============  ==============

.. code-block:: text

   SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 16 items passed, 4834 s
         fail port_skew/func/SS/clk: 0.046691 ns (at most 0.04545), u_ingress3.u_buffer.main_data[169]$_DFF_P_/CLK at 0.6727, mean 0.626; 59 of 2764 port registers over
   SIGNOFF FAIL veldt_lsu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's other checks passed: routing (0 opens, 0 violations on 69,507
signal nets), DRC, LVS, IR drop 0.79% (VDD) and 0.86% (VSS) at the M8
crossings, levels (the slice's run says PASS). The top misses the skew
bound by 1.2 ps: ``u_ingress3``'s main registers, behind two gate
buffers, lay up to 672.7 ps against a mean of 626.0 ps, and those of
``u_ingress0`` (671.8 ps) and ``u_egress0`` (671.5 ps) stood at the bound.
The gate enables at sign-off had 31.6 ps (``u_egress0`` spare) to 57.3 ps
(``u_ingress0`` main) of setup.

A trial after the run (on the branch ``gate-eco``, not in the flow)
removed, on the routed top, the second buffer of each gate whose extracted
enable kept 8 ps without it: 11 buffers. In an own reading of the
re-extracted wires at SS the ingress and egress registers of cores 0 and 3
moved about 25 ps earlier, the clock's registers on those units then lay
within about 32 ps of their mean, and the gate enables read 27.9 ps and
more. One output path read -19.3 ps (``u_egress3.u_buffer.main_data[95]``
to ``core3_rsp_data[95]``, +37.7 ps at sign-off before the trial), so the
trial needs a correct repair round after it. It was not judged by the
sign-off command. The own reading also showed that the routed repair's
extraction inside a session, without a written and re-read SPEF, read the
gates' enables about 230 ps too well; the trial's script reads a written
SPEF into each corner.

Release runs
------------

Each release run used the same command as ``make signoff-release``
(``signoff run signoff/NAME.toml --release``, a folder of its own), started
by hand one at a time as memory allowed:

.. code-block:: text

   SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both slices of both revisions pass the release bars, with their figures
within the record's bounds. CI passed 14 of 14 in a fresh clone with an
empty HOME at commit ``53f6a37``.

Not run
-------

* The release runs of the tops were not made: revision A's top fails its
  port-register skew, so its release bars cannot pass.
* ``make signoff`` was not run a second time after the fixes to the
  revision B floorplan check.
